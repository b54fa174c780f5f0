// ============================================================================
// reset_banks_probe.sv  --  register bank gates held shut through reset
// ============================================================================
// Bound into reset_xcheck_tb, because the four-state run names one top. A
// reset register behind one of these gates never sees its reset, so its X
// can reach the bench's output checks.
module reset_banks_probe;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 36;

  int held   = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("BANKS %0t ps: %s", $time, message);
  endfunction

  // One gate
  // The force comes first in the initial block, so the gate is shut before
  // its clock's first edge.
`define RESET_BANKS_GATE(gate) \
  initial begin \
    force gate.enable = 1'b0; \
    held++; \
  end \
  always @(gate.enable) \
    if (gate.enable !== 1'b0) \
      fail($sformatf("%s enable %b", `"gate`", gate.enable)); \
  always @(posedge gate.gclk) \
    if (gate.test_enable !== 1'b1) \
      fail($sformatf("%s gclk rose to %b, test_enable %b", `"gate`", gate.gclk, gate.test_enable)); \
  final \
    if (gate.enable !== 1'b0) \
      fail($sformatf("%s enable %b at the end", `"gate`", gate.enable));

  // Nine gates of a partition
`define RESET_BANKS_CHANNEL(chan) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_symbuf.u_even_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_symbuf.u_odd_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_symbuf.u_word_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_tables.g_gather[0].u_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_tables.g_gather[1].u_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_tables.g_gather[2].u_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_tables.g_gather[3].u_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_tables.g_slot[0].u_gate) \
  `RESET_BANKS_GATE(reset_xcheck_tb.dut.chan.u_tables.g_slot[1].u_gate)

  `RESET_BANKS_CHANNEL(u_chan0)
  `RESET_BANKS_CHANNEL(u_chan1)
  `RESET_BANKS_CHANNEL(u_chan2)
  `RESET_BANKS_CHANNEL(u_chan3)

`undef RESET_BANKS_CHANNEL
`undef RESET_BANKS_GATE

  // Count at time 0
  initial begin
    #0;
    $display("BANKS HELD %0d gates", held);
    if (held != GATES)
      fail($sformatf("%0d gates held, %0d expected", held, GATES));
  end

  // Summary
  final
    $display("BANKS %s %0d gates held, %0d errors", errors == 0 ? "PASS" : "FAIL", held, errors);

endmodule

bind reset_xcheck_tb reset_banks_probe banks ();
