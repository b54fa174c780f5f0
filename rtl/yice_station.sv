// ============================================================================
// yice_station.sv  --  spine pipeline register
// ============================================================================
module yice_station #(
  parameter int CONTROL = 1,
  parameter int DATA    = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [CONTROL-1:0] control_in,
  input  logic [DATA-1:0]    data_in,
  output logic [CONTROL-1:0] control_out,
  output logic [DATA-1:0]    data_out
);

  // Valid and credit bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_out <= '0;
    end else begin
      control_out <= control_in;
    end
  end

  // Payload, qualified by the control bits
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
