// ============================================================================
// reset_xcheck_tb.sv  --  four-state power-up and reset of the top
// ============================================================================
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REF_NS       = 9.765625;
  localparam int  RESET_CYCLES = 20;
  localparam int  LOCK_DELAY   = 100;
  localparam int  AFTER_LOCK   = 300;
  localparam int  LOCK_LIMIT   = 400;

  logic        clk_ref;
  logic        clk_fft;
  logic        rst_n;
  logic        rst_fft_n;
  logic        fft_ready;
  logic        clk_core_out;
  logic [3:0]  dec_ready;
  logic [3:0]  llr_valid;
  logic [19:0] scan_out;
  logic        locked;
  int          errors;
  int          samples;
  int          core_edges;

  // Clocks
  initial begin
    clk_ref = 1'b0;
    forever #(REF_NS / 2.0) clk_ref = ~clk_ref;
  end

  initial begin
    clk_fft = 1'b0;
    forever #(REF_NS / 8.0) clk_fft = ~clk_fft;
  end

  yice_top dut (
    .clk_fft      (clk_fft),
    .clk_ref      (clk_ref),
    .rst_n        (rst_n),
    .rst_fft_n    (rst_fft_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .fft_valid    (1'b0),
    .fft_ready    (fft_ready),
    .fft_data     (64'd0),
    .fft_tag      (16'd0),
    .clk_core_out (clk_core_out),
    .dec0_valid   (1'b0),
    .dec0_ready   (dec_ready[0]),
    .dec0_data    (16'd0),
    .dec0_sym     (2'd0),
    .dec0_last    (1'b0),
    .llr0_valid   (llr_valid[0]),
    .llr0_data    (),
    .dec1_valid   (1'b0),
    .dec1_ready   (dec_ready[1]),
    .dec1_data    (16'd0),
    .dec1_sym     (2'd0),
    .dec1_last    (1'b0),
    .llr1_valid   (llr_valid[1]),
    .llr1_data    (),
    .dec2_valid   (1'b0),
    .dec2_ready   (dec_ready[2]),
    .dec2_data    (16'd0),
    .dec2_sym     (2'd0),
    .dec2_last    (1'b0),
    .llr2_valid   (llr_valid[2]),
    .llr2_data    (),
    .dec3_valid   (1'b0),
    .dec3_ready   (dec_ready[3]),
    .dec3_data    (16'd0),
    .dec3_sym     (2'd0),
    .dec3_last    (1'b0),
    .llr3_valid   (llr_valid[3]),
    .llr3_data    ()
  );

  assign locked = dut.u_pll.lock === 1'b1;

  // Output checks, at every change and every 100 ps
  function automatic void check(string when);
    if ($realtime == 0.0)
      return;
    samples++;
    if ($isunknown({fft_ready, dec_ready, llr_valid})) begin
      errors++;
      if (errors <= 10)
        $error("%0s at %0.1f ns: unknown control output, fft_ready %b dec_ready %b llr_valid %b",
               when, $realtime, fft_ready, dec_ready, llr_valid);
    end
    if ((!rst_n || !locked) && {fft_ready, dec_ready, llr_valid} !== '0) begin
      errors++;
      if (errors <= 10)
        $error("%0s at %0.1f ns: control output not 0 in reset, fft_ready %b dec_ready %b llr_valid %b",
               when, $realtime, fft_ready, dec_ready, llr_valid);
    end
    if (!rst_fft_n && fft_ready !== 1'b0) begin
      errors++;
      if (errors <= 10)
        $error("%0s at %0.1f ns: fft_ready %b in FFT reset", when, $realtime, fft_ready);
    end
    if (locked && $isunknown(clk_core_out)) begin
      errors++;
      if (errors <= 10)
        $error("%0s at %0.1f ns: clk_core_out %b after lock", when, $realtime, clk_core_out);
    end
  endfunction

  always @(fft_ready or dec_ready or llr_valid or clk_core_out)
    check("change");

  always @(posedge clk_core_out)
    if (locked)
      core_edges++;

  initial begin
    forever begin
      #0.1;
      check("sample");
    end
  end

  // Power-up, reset release and delayed lock
  initial begin
    errors     = 0;
    samples    = 0;
    core_edges = 0;
    rst_n     = 1'b0;
    rst_fft_n = 1'b0;
    yice_pll_ctl::drop_lock = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_ref);
    rst_n     = 1'b1;
    rst_fft_n = 1'b1;
    repeat (LOCK_DELAY) @(negedge clk_ref);
    yice_pll_ctl::drop_lock = 1'b0;

    fork
      wait (locked);
      begin
        repeat (LOCK_LIMIT) @(negedge clk_ref);
        $fatal(1, "no lock within %0d reference cycles of its release", LOCK_LIMIT);
      end
    join_any
    disable fork;
    $display("lock at %0t ps", $time);

    repeat (AFTER_LOCK) @(negedge clk_ref);
    $display("after reset: fft_ready %b dec_ready %b llr_valid %b, %0d core clock edges after lock",
             fft_ready, dec_ready, llr_valid, core_edges);
    if (core_edges < AFTER_LOCK) begin
      errors++;
      $error("clk_core_out gave %0d rising edges in %0d reference cycles after lock", core_edges, AFTER_LOCK);
    end
    if (errors == 0)
      $display("RESET PASS %0d samples", samples);
    else
      $error("RESET FAIL %0d errors in %0d samples", errors, samples);
    $finish;
  end

endmodule
