// ============================================================================
// power_dump.sv  --  netlist activity of a bench run for power
// ============================================================================
// A second top beside the main bench. The window opens once the bench's own
// start-up is over (fft_ready, then 100 core cycles) and no earlier than
// +power_from_ns, and the run ends when the window closes. Two levels of
// scope take in the pins of every cell, which the power tool matches.
module power_dump;

  timeunit 1ns;
  timeprecision 1ps;

  string file;
  real   from_ns;
  real   span_ns;

  initial begin
    if (!$value$plusargs("dump=%s", file))
      $fatal(1, "no +dump");
    if (!$value$plusargs("power_from_ns=%f", from_ns))
      from_ns = 0.0;
    if (!$value$plusargs("power_ns=%f", span_ns))
      $fatal(1, "no +power_ns");
    wait (yice_tb.fft_ready === 1'b1);
    repeat (100)
      @(posedge yice_tb.clk_core_out);
    if ($realtime < from_ns)
      #(from_ns - $realtime);

    $display("POWER WINDOW opens at %0.3f ns", $realtime);
    $dumpfile(file);
    $dumpvars(2, yice_tb.dut);
    $dumpvars(2, yice_tb.dut.u_chan0);
    $dumpvars(2, yice_tb.dut.u_chan1);
    $dumpvars(2, yice_tb.dut.u_chan2);
    $dumpvars(2, yice_tb.dut.u_chan3);
    #(span_ns);
    $dumpflush;
    $display("POWER WINDOW closes at %0.3f ns", $realtime);
    $finish;
  end

endmodule
