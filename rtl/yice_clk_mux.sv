// ============================================================================
// yice_clk_mux.sv  --  PLL bypass clock multiplexer
// ============================================================================
module yice_clk_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  assign select_func = ~select_test;

  // select_test is static, so a plain AND-OR cell is glitch free here
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
