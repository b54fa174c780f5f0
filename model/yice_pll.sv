// ============================================================================
// yice_pll.sv  --  behavioural PLL model for simulation
// ============================================================================
module yice_pll #(
  parameter int LOCK_CYCLES = 24
) (
  input  logic       ref_clk,
  input  logic       rst,
  input  logic [4:0] div,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime ref_period;
  bit      locked;

  // Reference period
  initial begin
    realtime last;
    ref_period = 0.0;
    @(posedge ref_clk);
    last = $realtime;
    forever begin
      @(posedge ref_clk);
      ref_period = $realtime - last;
      last       = $realtime;
    end
  end

  // Lock, a fixed number of reference cycles after reset or a drop
  initial begin
    int count;
    count  = 0;
    locked = 1'b0;
    forever begin
      @(posedge ref_clk);
      if (rst || yice_pll_ctl::drop_lock) begin
        count  = 0;
        locked = 1'b0;
      end else if (count < LOCK_CYCLES) begin
        count = count + 1;
      end else begin
        locked = 1'b1;
      end
    end
  end

  assign lock = locked & ~yice_pll_ctl::drop_lock & ~rst;

  // Lock and lock time, for the testbench
  initial
    yice_pll_ctl::lock_cycles = LOCK_CYCLES;

  always_comb
    yice_pll_ctl::lock = lock;

  // Output clock, div periods per reference period. Every edge is placed at
  // an absolute time from its reference edge, so rounding to the time
  // precision does not build up and the mean period stays exact.
  initial begin
    realtime start;
    realtime half;
    int      edges;
    clk_out = 1'b0;
    forever begin
      @(posedge ref_clk);
      start = $realtime;
      if (rst || ref_period == 0.0 || div == 5'd0) begin
        clk_out = 1'b0;
      end else begin
        half    = ref_period / (2.0 * div);
        edges   = 2 * int'(div);
        clk_out = 1'b1;
        for (int k = 1; k < edges; k++) begin
          #(start + k * half - $realtime);
          if (rst) begin
            clk_out = 1'b0;
            break;
          end
          clk_out = ~clk_out;
        end
      end
    end
  end

endmodule
