// ============================================================================
// scan_chan_tb.sv  --  scan shift bench of the channel partition
// ============================================================================
module scan_chan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

  yice_chan dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .smp_valid (1'b0),
    .smp_data  (64'd0),
    .smp_index (10'd0),
    .smp_sym   (2'd0),
    .dec_valid (1'b0),
    .dec_data  (16'd0),
    .dec_sym   (2'd0),
    .dec_last  (1'b0),
    .llr_valid (),
    .llr_data  (),
    .cfg_valid (1'b0),
    .cfg_addr  (3'd0),
    .cfg_data  (16'd0),
    .credit    (),
    .busy      (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_chains #(
    .CHAINS (4)
  ) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
