// ============================================================================
// chan_gain.sv  --  equalizer gain from the prefetched estimate
// ============================================================================
module chan_gain
  import yice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                discard,
  input  logic [1:0]          slot_valid,
  input  logic [8:0]          slot_group [2],
  input  logic [1:0]          slot_load,
  input  logic [127:0]        slot_est   [2],
  input  logic                first_slot,
  input  logic [2:0]          pick,
  output logic                ready,
  output logic [2*PREC-1:0]   gain_u,
  output logic [4:0]          gain_n,
  output logic [7:0]          gain_r,
  output logic                gain_zero
);

  localparam int P  = PREC;
  localparam int PW = 2 * P;

  // ==========================================================================
  // Entry issue, one entry a cycle
  // ==========================================================================
  logic [3:0] issued [2];
  logic [3:0] pending [2];
  logic       issue;
  logic       issue_slot;
  logic [1:0] issue_entry;

  assign pending[0] = slot_valid[0] ? ~issued[0] : 4'd0;
  assign pending[1] = slot_valid[1] ? ~issued[1] : 4'd0;

  always_comb begin
    issue      = 1'b0;
    issue_slot = first_slot;
    if (pending[first_slot] != 4'd0) begin
      issue = 1'b1;
    end else if (pending[!first_slot] != 4'd0) begin
      issue      = 1'b1;
      issue_slot = !first_slot;
    end
    issue_entry = 2'd3;
    for (int e = 3; e >= 0; e--) begin
      if (pending[issue_slot][e]) begin
        issue_entry = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      issued[0] <= 4'd0;
      issued[1] <= 4'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_load[s]) begin
          issued[s] <= 4'd0;
        end else if (issue && (issue_slot == 1'(s))) begin
          issued[s] <= issued[s] | (4'd1 << issue_entry);
        end
      end
    end
  end

  // Issue tag pipeline
  logic       tag_valid [1:4];
  logic       tag_slot  [1:4];
  logic [1:0] tag_entry [1:4];
  logic [8:0] tag_group [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      for (int s = 1; s <= 4; s++) begin
        tag_valid[s] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= issue && !slot_load[issue_slot];
      for (int s = 2; s <= 4; s++) begin
        tag_valid[s] <= tag_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[1]  <= issue_slot;
    tag_entry[1] <= issue_entry;
    tag_group[1] <= slot_group[issue_slot];
    for (int s = 2; s <= 4; s++) begin
      tag_slot[s]  <= tag_slot[s-1];
      tag_entry[s] <= tag_entry[s-1];
      tag_group[s] <= tag_group[s-1];
    end
  end

  // ==========================================================================
  // abs(H)^2, leading one and reciprocal
  // ==========================================================================
  logic signed [P-1:0] est_i;
  logic signed [P-1:0] est_q;
  logic signed [PW-1:0] sq_i;
  logic signed [PW-1:0] sq_q;

  assign est_i = slot_est[issue_slot][32*issue_entry + 16 - P +: P];
  assign est_q = slot_est[issue_slot][32*issue_entry + 32 - P +: P];

  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_ii (.clk(clk), .a(est_i), .b(est_i), .p(sq_i));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_qq (.clk(clk), .a(est_q), .b(est_q), .p(sq_q));

  // Stage 3, sum
  logic [PW-1:0] power_s3;

  always_ff @(posedge clk) begin
    power_s3 <= PW'(sq_i) + PW'(sq_q);
  end

  // Stage 4, leading one and fraction
  logic [4:0]    lead;
  logic [PW-1:0] power_s4;
  logic [4:0]    lead_s4;
  logic [6:0]    frac_s4;
  logic          zero_s4;

  always_comb begin
    lead = 5'd0;
    for (int b = 0; b < PW; b++) begin
      if (power_s3[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    power_s4 <= power_s3;
    lead_s4  <= lead;
    frac_s4  <= 7'({power_s3, 7'd0} >> lead);
    zero_s4  <= (power_s3 == '0);
  end

  // Stage 5, table lookup into the gain store
  logic [7:0] recip;

  chan_rtab u_rtab (.index(frac_s4), .value(recip));

  // ==========================================================================
  // Gain store, four entries per slot
  // ==========================================================================
  logic [PW-1:0] store_u    [2][4];
  logic [4:0]    store_n    [2][4];
  logic [7:0]    store_r    [2][4];
  logic          store_zero [2][4];
  logic [3:0]    done       [2];
  logic          complete;

  assign complete = tag_valid[4] && slot_valid[tag_slot[4]] && (slot_group[tag_slot[4]] == tag_group[4]) &&
                    !slot_load[tag_slot[4]];

  always_ff @(posedge clk) begin
    if (complete) begin
      store_u[tag_slot[4]][tag_entry[4]]    <= power_s4;
      store_n[tag_slot[4]][tag_entry[4]]    <= lead_s4;
      store_r[tag_slot[4]][tag_entry[4]]    <= recip;
      store_zero[tag_slot[4]][tag_entry[4]] <= zero_s4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      done[0] <= 4'd0;
      done[1] <= 4'd0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_load[s]) begin
          done[s] <= 4'd0;
        end else if (complete && (tag_slot[4] == 1'(s))) begin
          done[s] <= done[s] | (4'd1 << tag_entry[4]);
        end
      end
    end
  end

  // Selection for the decision in stage 0, registered into stage 1
  assign ready = done[pick[2]][pick[1:0]];

  always_ff @(posedge clk) begin
    gain_u    <= store_u[pick[2]][pick[1:0]];
    gain_n    <= store_n[pick[2]][pick[1:0]];
    gain_r    <= store_r[pick[2]][pick[1:0]];
    gain_zero <= store_zero[pick[2]][pick[1:0]];
  end

endmodule
