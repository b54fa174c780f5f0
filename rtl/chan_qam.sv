// ============================================================================
// chan_qam.sv  --  decision to normalized QAM point
// ============================================================================
module chan_qam
  import yice_pkg::*;
(
  input  logic                   clk,
  input  logic [3:0]             order,
  input  logic [11:0]            point,
  output logic signed [PREC-1:0] x_i,
  output logic signed [PREC-1:0] x_q
);

  localparam int P         = PREC;
  localparam int RND_SHIFT = 17 - P;

  // Axis widths and index fields
  logic [3:0]  bits_i;
  logic [3:0]  bits_q;
  logic [5:0]  point_high;
  logic [5:0]  field_i;
  logic [5:0]  field_q;
  logic [5:0]  mask_i;
  logic [5:0]  mask_q;

  assign bits_i     = 4'((order + 4'd1) >> 1);
  assign bits_q     = order >> 1;
  assign point_high = 6'(point >> bits_q);
  assign mask_i     = 6'((7'd1 << bits_i) - 7'd1);
  assign mask_q     = 6'((7'd1 << bits_q) - 7'd1);
  assign field_i    = point_high & mask_i;
  assign field_q    = point[5:0] & mask_q;

  // Gray decode
  logic [5:0] bin_i;
  logic [5:0] bin_q;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bin_i[b] = ^(field_i >> b);
      bin_q[b] = ^(field_q >> b);
    end
  end

  // Amplitudes
  logic signed [6:0] amp_i;
  logic signed [6:0] amp_q;

  assign amp_i = 7'($signed({1'b0, bin_i, 1'b1}) - $signed(8'(9'd1 << bits_i)));
  assign amp_q = (bits_q == 4'd0) ? 7'sd0 : 7'($signed({1'b0, bin_q, 1'b1}) - $signed(8'(9'd1 << bits_q)));

  // Normalization constant
  logic signed [16:0] norm;

  always_comb begin
    case (order)
      4'd1:    norm = 17'sd32768;
      4'd2:    norm = 17'sd23170;
      4'd3:    norm = 17'sd13377;
      4'd4:    norm = 17'sd10362;
      4'd5:    norm = 17'sd6426;
      4'd6:    norm = 17'sd5056;
      4'd7:    norm = 17'sd3183;
      4'd8:    norm = 17'sd2513;
      4'd9:    norm = 17'sd1588;
      4'd10:   norm = 17'sd1255;
      4'd11:   norm = 17'sd793;
      4'd12:   norm = 17'sd627;
      default: norm = 17'sd0;
    endcase
  end

  // Stage 1
  logic signed [6:0]  amp_i_s1;
  logic signed [6:0]  amp_q_s1;
  logic signed [16:0] norm_s1;

  always_ff @(posedge clk) begin
    amp_i_s1 <= amp_i;
    amp_q_s1 <= amp_q;
    norm_s1  <= norm;
  end

  // Stages 2 and 3
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;

  yice_mult #(.A_BITS(17), .B_BITS(7)) u_mult_i (
    .clk (clk),
    .a   (norm_s1),
    .b   (amp_i_s1),
    .p   (scaled_i)
  );

  yice_mult #(.A_BITS(17), .B_BITS(7)) u_mult_q (
    .clk (clk),
    .a   (norm_s1),
    .b   (amp_q_s1),
    .p   (scaled_q)
  );

  // Stage 4 rounding and saturation
  logic signed [24:0] round_i;
  logic signed [24:0] round_q;
  logic signed [24:0] half;

  assign half    = 25'sd1 <<< (RND_SHIFT - 1);
  assign round_i = (25'(scaled_i) + half) >>> RND_SHIFT;
  assign round_q = (25'(scaled_q) + half) >>> RND_SHIFT;

  logic signed [P-1:0] sat_i;
  logic signed [P-1:0] sat_q;

  chan_sat #(.IN_BITS(25), .OUT_BITS(P)) u_sat_i (.value(round_i), .result(sat_i));
  chan_sat #(.IN_BITS(25), .OUT_BITS(P)) u_sat_q (.value(round_q), .result(sat_q));

  always_ff @(posedge clk) begin
    x_i <= sat_i;
    x_q <= sat_q;
  end

endmodule
