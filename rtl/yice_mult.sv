// ============================================================================
// yice_mult.sv  --  signed multiplier, two pipeline stages
// ============================================================================
module yice_mult #(
  parameter int A_BITS = 12,
  parameter int B_BITS = 12
) (
  input  logic                             clk,
  input  logic signed [A_BITS-1:0]         a,
  input  logic signed [B_BITS-1:0]         b,
  output logic signed [A_BITS+B_BITS-1:0]  p
);

  localparam int LO_BITS = B_BITS / 2;
  localparam int HI_BITS = B_BITS - LO_BITS;
  localparam int P_BITS  = A_BITS + B_BITS;

  // Partial products of the two halves of b
  logic signed [HI_BITS-1:0]         b_high;
  logic signed [LO_BITS:0]           b_low;
  logic signed [A_BITS+HI_BITS-1:0]  prod_high;
  logic signed [A_BITS+LO_BITS:0]    prod_low;

  assign b_high = b[B_BITS-1:LO_BITS];
  assign b_low  = {1'b0, b[LO_BITS-1:0]};

  always_ff @(posedge clk) begin
    prod_high <= a * b_high;
    prod_low  <= a * b_low;
  end

  // Final sum
  logic signed [P_BITS-1:0] high_ext;
  logic signed [P_BITS-1:0] low_ext;

  assign high_ext = P_BITS'(prod_high) <<< LO_BITS;
  assign low_ext  = P_BITS'(prod_low);

  always_ff @(posedge clk) begin
    p <= high_ext + low_ext;
  end

endmodule
