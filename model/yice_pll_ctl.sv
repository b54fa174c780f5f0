// ============================================================================
// yice_pll_ctl.sv  --  testbench control of the PLL model
// ============================================================================
package yice_pll_ctl;

  // Set by the testbench to take lock away
  bit drop_lock;

  // Published by the model
  bit lock;
  int lock_cycles;

endpackage
