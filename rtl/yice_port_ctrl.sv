// ============================================================================
// yice_port_ctrl.sv  --  north port acceptance and port registers
// ============================================================================
module yice_port_ctrl
  import yice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                req_arst_n,
  input  logic                clock_seen,
  input  logic                test_mode,
  input  logic                dec_valid,
  output logic                dec_ready,
  input  logic [DEC_BITS-1:0] dec_data,
  input  logic [SYM_BITS-1:0] dec_sym,
  input  logic                dec_last,
  output logic                llr_valid,
  output logic [LLR_BITS-1:0] llr_data,
  output logic                spine_dec_valid,
  output logic [DEC_WORD-1:0] spine_dec_word,
  input  logic                spine_llr_valid,
  input  logic [LLR_BITS-1:0] spine_llr_data,
  input  logic                spine_credit,
  input  logic                gate_ok,
  input  logic                init_stop,
  output logic                wake,
  output logic                pending
);

  logic                       port_arst_n;
  logic                       port_run;
  logic                       ready;
  logic                       accept;
  logic                       early_last;
  logic                       ready_next;
  logic                       gate_ok_q;
  logic                       init_stop_q;
  logic [SUBCARRIER_BITS-1:0] subcarrier;
  logic [CREDIT_BITS-1:0]     credits;
  logic [CREDIT_BITS-1:0]     credits_next;
  logic [HOLDOFF_BITS-1:0]    holdoff;
  logic [HOLDOFF_BITS-1:0]    holdoff_next;
  logic [FLIGHT_BITS-1:0]     flight;
  logic                       valid_q;
  logic                       dec_clk;
  logic                       dec_enable;
  logic                       llr_clk;
  logic                       llr_enable;

  // Port outputs fall at once in reset, through a synchronizer of their own
  // on the north leaf
  yice_rst_sync u_rst_sync (
    .clk    (clk),
    .arst_n (req_arst_n),
    .rst_n  (port_arst_n)
  );

  // Also held until the core clock has run
  assign port_run = port_arst_n & clock_seen;

  // Handshake
  assign dec_ready  = ready & port_run;
  assign accept     = dec_valid & dec_ready;
  assign early_last = accept & dec_last & (subcarrier != SUBCARRIER_BITS'(SUBCARRIERS - 1));

  // Decision port register
  assign dec_enable = accept | ~rst_n;

  yice_icg u_dec_gate (
    .clk         (clk),
    .enable      (dec_enable),
    .test_enable (test_mode),
    .gclk        (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    if (!rst_n) begin
      spine_dec_word <= '0;
    end else begin
      spine_dec_word <= {dec_last, dec_sym, dec_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_dec_valid <= 1'b0;
    end else begin
      spine_dec_valid <= accept;
    end
  end

  // Subcarrier count, realigned by every last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subcarrier <= '0;
    end else if (accept && dec_last) begin
      subcarrier <= '0;
    end else if (accept) begin
      subcarrier <= subcarrier + 1'b1;
    end
  end

  // Symbol credits
  always_comb begin
    credits_next = credits;
    if (spine_credit) begin
      credits_next = credits_next + 1'b1;
    end
    if (accept && dec_last) begin
      credits_next = credits_next - 1'b1;
    end
  end

  // Hold-off after a last off subcarrier 2047
  always_comb begin
    if (early_last) begin
      holdoff_next = HOLDOFF_BITS'(EARLY_HOLDOFF);
    end else if (holdoff != '0) begin
      holdoff_next = holdoff - 1'b1;
    end else begin
      holdoff_next = holdoff;
    end
  end

  // Acceptance
  assign ready_next = ~accept & (credits_next != '0) & (holdoff_next == '0) & gate_ok_q & ~init_stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits     <= '0;
      holdoff     <= '0;
      gate_ok_q   <= 1'b0;
      init_stop_q <= 1'b0;
      ready       <= 1'b0;
    end else begin
      credits     <= credits_next;
      holdoff     <= holdoff_next;
      gate_ok_q   <= gate_ok;
      init_stop_q <= init_stop;
      ready       <= ready_next;
    end
  end

  // Decisions in flight, including the stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else if (accept) begin
      flight <= FLIGHT_BITS'(BLOCK_LATENCY);
    end else if (flight != '0) begin
      flight <= flight - 1'b1;
    end
  end

  assign pending = flight != '0;

  // Wake request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= dec_valid;
    end
  end

  // Output port register
  assign llr_enable = spine_llr_valid | ~rst_n;

  yice_icg u_llr_gate (
    .clk         (clk),
    .enable      (llr_enable),
    .test_enable (test_mode),
    .gclk        (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    if (!rst_n) begin
      llr_data <= '0;
    end else begin
      llr_data <= spine_llr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= spine_llr_valid;
    end
  end

  assign llr_valid = valid_q & port_run;

endmodule
