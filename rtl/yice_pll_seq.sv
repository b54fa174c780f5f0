// ============================================================================
// yice_pll_seq.sv  --  PLL reset, lock and core release sequencer
// ============================================================================
module yice_pll_seq
  import yice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lock,
  output logic       pll_rst,
  output logic [4:0] pll_div,
  output logic       clock_on,
  output logic       core_run
);

  typedef enum logic [1:0] {
    HOLD,
    ACQUIRE,
    OPEN,
    RUN
  } state_t;

  state_t     state;
  logic [3:0] count;
  logic       lock_sync;
  logic       count_end;
  logic       pll_hold;

  // Lock has no timing arc
  yice_sync #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lock),
    .q     (lock_sync)
  );

  // Sequence
  always_comb begin
    case (state)
      HOLD:    count_end = count == 4'(PLL_HOLD_CYCLES - 1);
      ACQUIRE: count_end = count == 4'(LOCK_STABLE - 1);
      default: count_end = count == 4'(CLOCK_OPEN_CYCLES - 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= HOLD;
      count    <= '0;
      pll_hold <= 1'b1;
      clock_on <= 1'b0;
      core_run <= 1'b0;
    end else begin
      case (state)
        HOLD: begin
          count <= count + 4'd1;
          if (count_end) begin
            state   <= ACQUIRE;
            count   <= '0;
            pll_hold <= 1'b0;
          end
        end
        ACQUIRE: begin
          count <= count + 4'd1;
          if (!lock_sync) begin
            count <= '0;
          end else if (count_end) begin
            state    <= OPEN;
            count    <= '0;
            clock_on <= 1'b1;
          end
        end
        OPEN: begin
          count <= count + 4'd1;
          if (!lock_sync) begin
            state    <= HOLD;
            count    <= '0;
            pll_hold <= 1'b1;
            clock_on <= 1'b0;
          end else if (count_end) begin
            state    <= RUN;
            count    <= '0;
            core_run <= 1'b1;
          end
        end
        default: begin
          if (!lock_sync) begin
            state    <= HOLD;
            count    <= '0;
            pll_hold <= 1'b1;
            clock_on <= 1'b0;
            core_run <= 1'b0;
          end
        end
      endcase
    end
  end

  // The PLL reset follows rst_n at once, before clk_ref has run
  assign pll_rst = pll_hold | ~rst_n;

  // Divider
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_div <= PLL_DIV;
    end
  end

endmodule
