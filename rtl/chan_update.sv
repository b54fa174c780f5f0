// ============================================================================
// chan_update.sv  --  mean, estimate and covariance updates
// ============================================================================
module chan_update
  import yice_pkg::*;
(
  input  logic                   clk,
  input  logic [3:0]             step_mean,
  input  logic [3:0]             step_est,
  input  logic [3:0]             step_cov,
  input  logic signed [PREC-1:0] r_i,
  input  logic signed [PREC-1:0] r_q,
  input  logic signed [PREC-1:0] y_i,
  input  logic signed [PREC-1:0] y_q,
  input  logic signed [PREC-1:0] x_i,
  input  logic signed [PREC-1:0] x_q,
  input  logic signed [PREC-1:0] m_i_s8,
  input  logic signed [PREC-1:0] m_q_s8,
  input  logic signed [PREC-1:0] m_i_s9,
  input  logic signed [PREC-1:0] m_q_s9,
  input  logic signed [PREC-1:0] h_i_s14,
  input  logic signed [PREC-1:0] h_q_s14,
  input  logic signed [PREC-1:0] cii_s13,
  input  logic signed [PREC-1:0] cqq_s13,
  input  logic signed [PREC-1:0] ciq_s13,
  input  logic signed [PREC-1:0] cii_s14,
  input  logic signed [PREC-1:0] cqq_s14,
  input  logic signed [PREC-1:0] ciq_s14,
  output logic signed [PREC-1:0] mean_i,
  output logic signed [PREC-1:0] mean_q,
  output logic signed [PREC-1:0] z_i,
  output logic signed [PREC-1:0] z_q,
  output logic signed [PREC-1:0] est_i,
  output logic signed [PREC-1:0] est_q,
  output logic [PREC-2:0]        cov_ii,
  output logic [PREC-2:0]        cov_qq,
  output logic signed [PREC-1:0] cov_iq
);

  localparam int P  = PREC;
  localparam int PW = 2 * P;

  // Step alignment
  logic [3:0] step_mean_d [2:8];
  logic [3:0] step_est_d  [2:13];
  logic [3:0] step_cov_d  [2:13];

  always_ff @(posedge clk) begin
    step_mean_d[2] <= step_mean;
    step_est_d[2]  <= step_est;
    step_cov_d[2]  <= step_cov;
    for (int s = 3; s <= 8; s++) begin
      step_mean_d[s] <= step_mean_d[s-1];
    end
    for (int s = 3; s <= 13; s++) begin
      step_est_d[s] <= step_est_d[s-1];
      step_cov_d[s] <= step_cov_d[s-1];
    end
  end

  // Operand alignment
  logic signed [P-1:0] r_i_d [9:10];
  logic signed [P-1:0] r_q_d [9:10];
  logic signed [P-1:0] y_i_d [9:10];
  logic signed [P-1:0] y_q_d [9:10];
  logic signed [P-1:0] x_i_d [9:11];
  logic signed [P-1:0] x_q_d [9:11];

  always_ff @(posedge clk) begin
    r_i_d[9]  <= r_i;
    r_q_d[9]  <= r_q;
    y_i_d[9]  <= y_i;
    y_q_d[9]  <= y_q;
    x_i_d[9]  <= x_i;
    x_q_d[9]  <= x_q;
    r_i_d[10] <= r_i_d[9];
    r_q_d[10] <= r_q_d[9];
    y_i_d[10] <= y_i_d[9];
    y_q_d[10] <= y_q_d[9];
    x_i_d[10] <= x_i_d[9];
    x_q_d[10] <= x_q_d[9];
    x_i_d[11] <= x_i_d[10];
    x_q_d[11] <= x_q_d[10];
  end

  // ==========================================================================
  // Residual mean
  // ==========================================================================

  // Stage 9, shifted difference
  logic signed [P:0]   mdiff_i;
  logic signed [P:0]   mdiff_q;
  logic signed [15:0]  mdiff_i_ext;
  logic signed [15:0]  mdiff_q_ext;
  logic signed [P:0]   mstep_i;
  logic signed [P:0]   mstep_q;
  logic                mround_i;
  logic                mround_q;

  assign mdiff_i     = (P+1)'(r_i) - (P+1)'(m_i_s8);
  assign mdiff_q     = (P+1)'(r_q) - (P+1)'(m_q_s8);
  assign mdiff_i_ext = 16'(mdiff_i);
  assign mdiff_q_ext = 16'(mdiff_q);

  always_ff @(posedge clk) begin
    mstep_i  <= mdiff_i >>> step_mean_d[8];
    mstep_q  <= mdiff_q >>> step_mean_d[8];
    mround_i <= (step_mean_d[8] != 4'd0) && mdiff_i_ext[step_mean_d[8] - 4'd1];
    mround_q <= (step_mean_d[8] != 4'd0) && mdiff_q_ext[step_mean_d[8] - 4'd1];
  end

  // Stage 10, new mean
  logic signed [P+1:0] msum_i;
  logic signed [P+1:0] msum_q;
  logic signed [P-1:0] mnew_i;
  logic signed [P-1:0] mnew_q;

  assign msum_i = (P+2)'(m_i_s9) + (P+2)'(mstep_i) + $signed((P+2)'(mround_i));
  assign msum_q = (P+2)'(m_q_s9) + (P+2)'(mstep_q) + $signed((P+2)'(mround_q));

  chan_sat #(.IN_BITS(P+2), .OUT_BITS(P)) u_sat_mean_i (.value(msum_i), .result(mnew_i));
  chan_sat #(.IN_BITS(P+2), .OUT_BITS(P)) u_sat_mean_q (.value(msum_q), .result(mnew_q));

  always_ff @(posedge clk) begin
    mean_i <= mnew_i;
    mean_q <= mnew_q;
  end

  // Stage 11, cancelled residual and sample
  logic signed [P:0]   ediff_i;
  logic signed [P:0]   ediff_q;
  logic signed [P:0]   zdiff_i;
  logic signed [P:0]   zdiff_q;
  logic signed [P-1:0] enew_i;
  logic signed [P-1:0] enew_q;
  logic signed [P-1:0] znew_i;
  logic signed [P-1:0] znew_q;
  logic signed [P-1:0] e_i;
  logic signed [P-1:0] e_q;

  assign ediff_i = (P+1)'(r_i_d[10]) - (P+1)'(mean_i);
  assign ediff_q = (P+1)'(r_q_d[10]) - (P+1)'(mean_q);
  assign zdiff_i = (P+1)'(y_i_d[10]) - (P+1)'(mean_i);
  assign zdiff_q = (P+1)'(y_q_d[10]) - (P+1)'(mean_q);

  chan_sat #(.IN_BITS(P+1), .OUT_BITS(P)) u_sat_e_i (.value(ediff_i), .result(enew_i));
  chan_sat #(.IN_BITS(P+1), .OUT_BITS(P)) u_sat_e_q (.value(ediff_q), .result(enew_q));
  chan_sat #(.IN_BITS(P+1), .OUT_BITS(P)) u_sat_z_i (.value(zdiff_i), .result(znew_i));
  chan_sat #(.IN_BITS(P+1), .OUT_BITS(P)) u_sat_z_q (.value(zdiff_q), .result(znew_q));

  always_ff @(posedge clk) begin
    e_i <= enew_i;
    e_q <= enew_q;
    z_i <= znew_i;
    z_q <= znew_q;
  end

  // ==========================================================================
  // Products, stages 12 and 13
  // ==========================================================================
  logic signed [PW-1:0] ei_xi;
  logic signed [PW-1:0] eq_xq;
  logic signed [PW-1:0] eq_xi;
  logic signed [PW-1:0] ei_xq;
  logic signed [PW-1:0] ei_ei;
  logic signed [PW-1:0] eq_eq;
  logic signed [PW-1:0] ei_eq;

  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_ei_xi (.clk(clk), .a(e_i), .b(x_i_d[11]), .p(ei_xi));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_eq_xq (.clk(clk), .a(e_q), .b(x_q_d[11]), .p(eq_xq));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_eq_xi (.clk(clk), .a(e_q), .b(x_i_d[11]), .p(eq_xi));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_ei_xq (.clk(clk), .a(e_i), .b(x_q_d[11]), .p(ei_xq));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_ei_ei (.clk(clk), .a(e_i), .b(e_i),       .p(ei_ei));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_eq_eq (.clk(clk), .a(e_q), .b(e_q),       .p(eq_eq));
  yice_mult #(.A_BITS(P), .B_BITS(P)) u_mult_ei_eq (.clk(clk), .a(e_i), .b(e_q),       .p(ei_eq));

  // ==========================================================================
  // Channel estimate
  // ==========================================================================

  // Stage 14, shifted correction
  localparam int VH_W  = PW + 1;
  localparam int VH_X  = 64;
  localparam int HST_W = P + 2;

  logic signed [VH_W-1:0]  hcorr_i;
  logic signed [VH_W-1:0]  hcorr_q;
  logic signed [VH_X-1:0]  hcorr_i_ext;
  logic signed [VH_X-1:0]  hcorr_q_ext;
  logic [5:0]              hshift;
  logic signed [HST_W-1:0] hstep_i;
  logic signed [HST_W-1:0] hstep_q;
  logic                    hround_i;
  logic                    hround_q;

  assign hcorr_i     = VH_W'(ei_xi) + VH_W'(eq_xq);
  assign hcorr_q     = VH_W'(eq_xi) - VH_W'(ei_xq);
  assign hcorr_i_ext = VH_X'(hcorr_i);
  assign hcorr_q_ext = VH_X'(hcorr_q);
  assign hshift      = 6'(P - 1) + 6'(step_est_d[13]);

  always_ff @(posedge clk) begin
    hstep_i  <= HST_W'(hcorr_i >>> hshift);
    hstep_q  <= HST_W'(hcorr_q >>> hshift);
    hround_i <= hcorr_i_ext[hshift - 6'd1];
    hround_q <= hcorr_q_ext[hshift - 6'd1];
  end

  // Stage 15, new estimate
  logic signed [P+2:0] hsum_i;
  logic signed [P+2:0] hsum_q;
  logic signed [P-1:0] hnew_i;
  logic signed [P-1:0] hnew_q;

  assign hsum_i = (P+3)'(h_i_s14) + (P+3)'(hstep_i) + $signed((P+3)'(hround_i));
  assign hsum_q = (P+3)'(h_q_s14) + (P+3)'(hstep_q) + $signed((P+3)'(hround_q));

  chan_sat #(.IN_BITS(P+3), .OUT_BITS(P)) u_sat_est_i (.value(hsum_i), .result(hnew_i));
  chan_sat #(.IN_BITS(P+3), .OUT_BITS(P)) u_sat_est_q (.value(hsum_q), .result(hnew_q));

  always_ff @(posedge clk) begin
    est_i <= hnew_i;
    est_q <= hnew_q;
  end

  // ==========================================================================
  // Covariance
  // ==========================================================================

  // Stage 14, correction above bit P-1, shifted by Sc
  localparam int CV_W = P + 2;

  logic signed [CV_W-1:0] ccorr_ii;
  logic signed [CV_W-1:0] ccorr_qq;
  logic signed [CV_W-1:0] ccorr_iq;
  logic signed [15:0]     ccorr_ii_ext;
  logic signed [15:0]     ccorr_qq_ext;
  logic signed [15:0]     ccorr_iq_ext;
  logic [3:0]             cshift;
  logic signed [CV_W-1:0] cstep_ii;
  logic signed [CV_W-1:0] cstep_qq;
  logic signed [CV_W-1:0] cstep_iq;
  logic                   cround_ii;
  logic                   cround_qq;
  logic                   cround_iq;

  assign ccorr_ii     = CV_W'(ei_ei >>> (P - 1)) - CV_W'(cii_s13);
  assign ccorr_qq     = CV_W'(eq_eq >>> (P - 1)) - CV_W'(cqq_s13);
  assign ccorr_iq     = CV_W'(ei_eq >>> (P - 1)) - CV_W'(ciq_s13);
  assign ccorr_ii_ext = 16'(ccorr_ii);
  assign ccorr_qq_ext = 16'(ccorr_qq);
  assign ccorr_iq_ext = 16'(ccorr_iq);
  assign cshift       = step_cov_d[13];

  always_ff @(posedge clk) begin
    cstep_ii <= ccorr_ii >>> cshift;
    cstep_qq <= ccorr_qq >>> cshift;
    cstep_iq <= ccorr_iq >>> cshift;
    if (cshift == 4'd0) begin
      cround_ii <= ei_ei[P-2];
      cround_qq <= eq_eq[P-2];
      cround_iq <= ei_eq[P-2];
    end else begin
      cround_ii <= ccorr_ii_ext[cshift - 4'd1];
      cround_qq <= ccorr_qq_ext[cshift - 4'd1];
      cround_iq <= ccorr_iq_ext[cshift - 4'd1];
    end
  end

  // Stage 15, new covariance
  logic signed [P+2:0] csum_ii;
  logic signed [P+2:0] csum_qq;
  logic signed [P+2:0] csum_iq;
  logic [P-2:0]        cnew_ii;
  logic [P-2:0]        cnew_qq;
  logic signed [P-1:0] cnew_iq;

  assign csum_ii = (P+3)'(cii_s14) + (P+3)'(cstep_ii) + $signed((P+3)'(cround_ii));
  assign csum_qq = (P+3)'(cqq_s14) + (P+3)'(cstep_qq) + $signed((P+3)'(cround_qq));
  assign csum_iq = (P+3)'(ciq_s14) + (P+3)'(cstep_iq) + $signed((P+3)'(cround_iq));

  chan_sat #(.IN_BITS(P+3), .OUT_BITS(P-1), .POSITIVE(1'b1)) u_sat_cii (.value(csum_ii), .result(cnew_ii));
  chan_sat #(.IN_BITS(P+3), .OUT_BITS(P-1), .POSITIVE(1'b1)) u_sat_cqq (.value(csum_qq), .result(cnew_qq));
  chan_sat #(.IN_BITS(P+3), .OUT_BITS(P))                     u_sat_ciq (.value(csum_iq), .result(cnew_iq));

  always_ff @(posedge clk) begin
    cov_ii <= cnew_ii;
    cov_qq <= cnew_qq;
    cov_iq <= cnew_iq;
  end

endmodule
