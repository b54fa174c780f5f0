// ============================================================================
// chan_rtab.sv  --  128-entry reciprocal mantissa table
// ============================================================================
module chan_rtab (
  input  logic [6:0] index,
  output logic [7:0] value
);

  function automatic logic [7:0] entry(input int i);
    int quotient;
    quotient = (65536 + 128 + i) / (256 + 2 * i);
    if (quotient > 255) begin
      quotient = 255;
    end
    return quotient[7:0];
  endfunction

  logic [7:0] rom [128];

  for (genvar i = 0; i < 128; i++) begin : g_rom
    assign rom[i] = entry(i);
  end

  assign value = rom[index];

endmodule
