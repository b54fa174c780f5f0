// ============================================================================
// chan_sat.sv  --  signed or unsigned saturation to a narrower width
// ============================================================================
module chan_sat #(
  parameter int IN_BITS  = 16,
  parameter int OUT_BITS = 12,
  parameter bit POSITIVE = 1'b0
) (
  input  logic signed [IN_BITS-1:0]  value,
  output logic signed [OUT_BITS-1:0] result
);

  // Limits
  localparam logic signed [IN_BITS-1:0] MAX_S = IN_BITS'((64'sd1 <<< (OUT_BITS - 1)) - 64'sd1);
  localparam logic signed [IN_BITS-1:0] MIN_S = IN_BITS'(-(64'sd1 <<< (OUT_BITS - 1)));
  localparam logic signed [IN_BITS-1:0] MAX_U = IN_BITS'((64'sd1 <<< OUT_BITS) - 64'sd1);

  // Positive results are limited to 0 .. 2^OUT_BITS - 1 and returned unsigned in OUT_BITS bits
  always_comb begin
    if (POSITIVE) begin
      if (value < 0) begin
        result = '0;
      end else if (value > MAX_U) begin
        result = MAX_U[OUT_BITS-1:0];
      end else begin
        result = value[OUT_BITS-1:0];
      end
    end else begin
      if (value > MAX_S) begin
        result = MAX_S[OUT_BITS-1:0];
      end else if (value < MIN_S) begin
        result = MIN_S[OUT_BITS-1:0];
      end else begin
        result = value[OUT_BITS-1:0];
      end
    end
  end

endmodule
