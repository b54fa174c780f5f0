// ============================================================================
// bypass_clock_tb.sv  --  clk_ref through the PLL bypass to clk_core_out
// ============================================================================
module bypass_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import yice_pkg::*;

  localparam real REF_NS      = 9.765625;
  localparam int  RESET_NS    = 100;
  localparam int  SETTLE      = 3;
  localparam int  WINDOW      = 32;
  localparam int  READY_LIMIT = 400;

  logic        clk_ref;
  logic        clk_fft;
  logic        rst_n;
  logic        rst_fft_n;
  logic        test_mode;
  logic        scan_en;
  logic        fft_ready;
  logic        clk_core_out;
  logic [3:0]  dec_ready;
  logic [3:0]  llr_valid;
  logic [19:0] scan_out;
  int          errors;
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
    .test_mode    (test_mode),
    .scan_en      (scan_en),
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

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $error("BYPASS %0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk_core_out)
    core_edges++;

  // clk_core_out must copy clk_ref, low a quarter period after each falling
  // reference edge and high a quarter period after each rising one. Counts
  // are taken off the edges, so that no edge races the window.
  task automatic follow_ref(string when);
    int start;
    int missed;
    repeat (SETTLE) @(posedge clk_ref);
    #(REF_NS / 4.0);
    start  = core_edges;
    missed = 0;
    repeat (WINDOW) begin
      @(negedge clk_ref);
      #(REF_NS / 4.0);
      if (clk_core_out !== 1'b0)
        missed++;
      @(posedge clk_ref);
      #(REF_NS / 4.0);
      if (clk_core_out !== 1'b1)
        missed++;
    end
    $display("%s: %0d core edges in %0d reference cycles, %0d half periods off clk_ref",
             when, core_edges - start, WINDOW, missed);
    if (core_edges - start != WINDOW || missed != 0)
      fail($sformatf("%s: clk_core_out gave %0d rising edges in %0d reference cycles and missed clk_ref in %0d half periods",
                     when, core_edges - start, WINDOW, missed));
  endtask

  // clk_core_out from the PLL, ten edges per reference cycle
  task automatic follow_pll(string when);
    int start;
    repeat (SETTLE) @(posedge clk_ref);
    #(REF_NS / 4.0);
    start = core_edges;
    repeat (WINDOW) @(posedge clk_ref);
    #(REF_NS / 4.0);
    $display("%s: %0d core edges in %0d reference cycles", when, core_edges - start, WINDOW);
    if (core_edges - start != WINDOW * int'(PLL_DIV))
      fail($sformatf("%s: clk_core_out gave %0d rising edges in %0d reference cycles, %0d expected",
                     when, core_edges - start, WINDOW, WINDOW * int'(PLL_DIV)));
  endtask

  initial begin
    errors     = 0;
    core_edges = 0;
    yice_pll_ctl::drop_lock = 1'b0;

    // Shift mode in reset, with the PLL held in its own reset
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    rst_fft_n = 1'b1;
    #0.5;
    rst_n     = 1'b0;
    rst_fft_n = 1'b0;
    follow_ref("shift in reset");
    if (yice_pll_ctl::lock !== 1'b0)
      fail("PLL locked while rst_n was low");

    // Functional start-up
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #RESET_NS;
    rst_n     = 1'b1;
    rst_fft_n = 1'b1;
    fork
      wait (fft_ready === 1'b1);
      begin
        repeat (READY_LIMIT) @(posedge clk_ref);
        fail($sformatf("fft_ready did not rise within %0d reference cycles of rst_n", READY_LIMIT));
      end
    join_any
    disable fork;
    follow_pll("functional after lock");

    // Shift mode with the PLL locked, then back
    test_mode = 1'b1;
    scan_en   = 1'b1;
    follow_ref("shift after lock");
    test_mode = 1'b0;
    scan_en   = 1'b0;
    follow_pll("functional again");

    if (errors == 0)
      $display("BYPASS PASS");
    else
      $display("BYPASS FAIL %0d errors", errors);
    $finish;
  end

endmodule
