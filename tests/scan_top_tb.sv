// ============================================================================
// scan_top_tb.sv  --  scan shift bench of the top level
// ============================================================================
module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // clk_ref is the scan clock of the core and clk_fft runs beside it.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "watchdog");
  end

  yice_top dut (
    .clk_fft      (clk),
    .clk_ref      (clk),
    .rst_n        (1'b1),
    .rst_fft_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fft_valid    (1'b0),
    .fft_ready    (),
    .fft_data     (64'd0),
    .fft_tag      (16'd0),
    .clk_core_out (),
    .dec0_valid   (1'b0),
    .dec0_ready   (),
    .dec0_data    (16'd0),
    .dec0_sym     (2'd0),
    .dec0_last    (1'b0),
    .llr0_valid   (),
    .llr0_data    (),
    .dec1_valid   (1'b0),
    .dec1_ready   (),
    .dec1_data    (16'd0),
    .dec1_sym     (2'd0),
    .dec1_last    (1'b0),
    .llr1_valid   (),
    .llr1_data    (),
    .dec2_valid   (1'b0),
    .dec2_ready   (),
    .dec2_data    (16'd0),
    .dec2_sym     (2'd0),
    .dec2_last    (1'b0),
    .llr2_valid   (),
    .llr2_data    (),
    .dec3_valid   (1'b0),
    .dec3_ready   (),
    .dec3_data    (16'd0),
    .dec3_sym     (2'd0),
    .dec3_last    (1'b0),
    .llr3_valid   (),
    .llr3_data    ()
  );

  scan_chains #(
    .CHAINS (20)
  ) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
