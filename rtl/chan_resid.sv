// ============================================================================
// chan_resid.sv  --  residual against the channel estimate
// ============================================================================
module chan_resid
  import yice_pkg::*;
(
  input  logic                   clk,
  input  logic signed [PREC-1:0] x_i,
  input  logic signed [PREC-1:0] x_q,
  input  logic signed [PREC-1:0] h_i,
  input  logic signed [PREC-1:0] h_q,
  input  logic signed [PREC-1:0] y_i,
  input  logic signed [PREC-1:0] y_q,
  output logic signed [PREC-1:0] r_i,
  output logic signed [PREC-1:0] r_q,
  output logic signed [PREC-1:0] y_i_out,
  output logic signed [PREC-1:0] y_q_out,
  output logic signed [PREC-1:0] x_i_out,
  output logic signed [PREC-1:0] x_q_out
);

  localparam int P      = PREC;
  localparam int PW     = 2 * P;
  localparam int SHIFT  = P - 3;
  localparam int SUM_W  = PW + 2;
  localparam int PRED_W = SUM_W - SHIFT;
  localparam int DIFF_W = PRED_W + 1;

  // Stages 5 and 6, products
  logic signed [PW-1:0] hi_xi;
  logic signed [PW-1:0] hq_xq;
  logic signed [PW-1:0] hi_xq;
  logic signed [PW-1:0] hq_xi;

  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_hi_xi (.clk(clk), .a(h_i), .b(x_i), .p(hi_xi));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_hq_xq (.clk(clk), .a(h_q), .b(x_q), .p(hq_xq));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_hi_xq (.clk(clk), .a(h_i), .b(x_q), .p(hi_xq));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_hq_xi (.clk(clk), .a(h_q), .b(x_i), .p(hq_xi));

  // Sample and point alignment
  logic signed [P-1:0] y_i_d [4:8];
  logic signed [P-1:0] y_q_d [4:8];
  logic signed [P-1:0] x_i_d [5:8];
  logic signed [P-1:0] x_q_d [5:8];

  always_ff @(posedge clk) begin
    y_i_d[4] <= y_i;
    y_q_d[4] <= y_q;
    x_i_d[5] <= x_i;
    x_q_d[5] <= x_q;
    for (int s = 5; s <= 8; s++) begin
      y_i_d[s] <= y_i_d[s-1];
      y_q_d[s] <= y_q_d[s-1];
    end
    for (int s = 6; s <= 8; s++) begin
      x_i_d[s] <= x_i_d[s-1];
      x_q_d[s] <= x_q_d[s-1];
    end
  end

  // Stage 7, rounded prediction
  logic signed [SUM_W-1:0]  half;
  logic signed [PRED_W-1:0] pred_i;
  logic signed [PRED_W-1:0] pred_q;

  assign half  = SUM_W'(1) <<< (SHIFT - 1);
  always_ff @(posedge clk) begin
    pred_i <= PRED_W'((SUM_W'(hi_xi) - SUM_W'(hq_xq) + half) >>> SHIFT);
    pred_q <= PRED_W'((SUM_W'(hi_xq) + SUM_W'(hq_xi) + half) >>> SHIFT);
  end

  // Stage 8, residual
  logic signed [DIFF_W-1:0] diff_i;
  logic signed [DIFF_W-1:0] diff_q;
  logic signed [P-1:0]      res_i;
  logic signed [P-1:0]      res_q;

  assign diff_i = DIFF_W'(y_i_d[7]) - DIFF_W'(pred_i);
  assign diff_q = DIFF_W'(y_q_d[7]) - DIFF_W'(pred_q);

  chan_sat #(.IN_BITS(DIFF_W), .OUT_BITS(P)) u_sat_i (.value(diff_i), .result(res_i));
  chan_sat #(.IN_BITS(DIFF_W), .OUT_BITS(P)) u_sat_q (.value(diff_q), .result(res_q));

  always_ff @(posedge clk) begin
    r_i <= res_i;
    r_q <= res_q;
  end

  assign y_i_out = y_i_d[8];
  assign y_q_out = y_q_d[8];
  assign x_i_out = x_i_d[8];
  assign x_q_out = x_q_d[8];

endmodule
