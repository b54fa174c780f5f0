// ============================================================================
// l8_trial_tb.sv  --  directed runs of the L8 hold-off alone
// ============================================================================
module l8_trial_tb;
  import yice_pkg::*;

  logic                clk;
  logic                rst_n;
  logic                accept;
  logic [SYM_BITS-1:0] dec_sym;
  logic                prev_last;
  logic [SYM_BITS-1:0] prev_sym;
  logic                spine_debit;
  logic                pending;
  logic                ready_in;
  logic                ready_out;
  int                  flight;
  int                  errors;

  yice_port_holdoff dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .accept      (accept),
    .dec_sym     (dec_sym),
    .prev_last   (prev_last),
    .prev_sym    (prev_sym),
    .spine_debit (spine_debit),
    .pending     (pending),
    .ready_in    (ready_in),
    .ready_out   (ready_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Decisions in flight, as the port counts them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= 0;
    end else if (accept) begin
      flight <= BLOCK_LATENCY;
    end else if (flight != 0) begin
      flight <= flight - 1;
    end
  end

  assign pending = flight != 0;

  task automatic step(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_ready(logic value, string what);
    if (ready_out !== value) begin
      $display("FAIL: %s: ready_out %b, expected %b", what, ready_out, value);
      errors++;
    end
  endtask

  // One accept, with the previous decision as the port register holds it
  task automatic decide(logic last_before, logic [SYM_BITS-1:0] sym_before, logic [SYM_BITS-1:0] sym);
    prev_last = last_before;
    prev_sym  = sym_before;
    dec_sym   = sym;
    accept    = 1'b1;
    step(1);
    accept    = 1'b0;
  endtask

  task automatic debit;
    spine_debit = 1'b1;
    step(1);
    spine_debit = 1'b0;
  endtask

  initial begin
    errors      = 0;
    rst_n       = 1'b0;
    accept      = 1'b0;
    dec_sym     = '0;
    prev_last   = 1'b0;
    prev_sym    = '0;
    spine_debit = 1'b0;
    ready_in    = 1'b1;
    step(3);
    rst_n = 1'b1;
    step(1);
    expect_ready(1'b1, "after reset");

    // Symbol order kept
    decide(1'b1, 2'd1, 2'd2);
    expect_ready(1'b1, "symbol after the last decN_last");
    step(1);
    decide(1'b1, 2'd3, 2'd0);
    expect_ready(1'b1, "symbol after the last decN_last, wrapped");

    // Not at a symbol start
    step(1);
    decide(1'b0, 2'd1, 2'd3);
    expect_ready(1'b1, "not at a symbol start");

    // No accept
    prev_last = 1'b1;
    prev_sym  = 2'd1;
    dec_sym   = 2'd3;
    step(2);
    expect_ready(1'b1, "no accept");
    step(40);

    // Boundary skip, with the debit seven cycles after the accept
    decide(1'b1, 2'd1, 2'd3);
    expect_ready(1'b0, "skip, cycle after the accept");
    step(5);
    expect_ready(1'b0, "skip, debit on its way");
    ready_in = 1'b0;
    step(1);
    expect_ready(1'b0, "skip, port not ready");
    ready_in = 1'b1;
    debit();
    expect_ready(1'b1, "skip, debit arrived");
    ready_in = 1'b0;
    step(1);
    expect_ready(1'b0, "port not ready, no hold-off");
    ready_in = 1'b1;
    step(40);

    // Skip over the wrap
    decide(1'b1, 2'd3, 2'd1);
    expect_ready(1'b0, "skip over the wrap");
    debit();
    expect_ready(1'b1, "skip over the wrap, debit arrived");
    step(40);

    // No debit
    decide(1'b1, 2'd0, 2'd0);
    step(BLOCK_LATENCY - 1);
    expect_ready(1'b0, "no debit, decision in flight");
    step(2);
    expect_ready(1'b1, "no debit, decision out of the block");

    // Reset
    step(4);
    decide(1'b1, 2'd0, 2'd2);
    expect_ready(1'b0, "held before reset");
    rst_n = 1'b0;
    step(1);
    rst_n = 1'b1;
    expect_ready(1'b1, "reset");

    if (errors == 0) begin
      $display("PASS: l8_trial_tb");
    end else begin
      $error("FAIL: l8_trial_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
