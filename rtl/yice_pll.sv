// ============================================================================
// yice_pll.sv  --  PLL black box
// ============================================================================
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
module yice_pll (
  input  logic       ref_clk,
  input  logic       rst,
  input  logic [4:0] div,
  output logic       clk_out,
  output logic       lock
);

endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
