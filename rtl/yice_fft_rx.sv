// ============================================================================
// yice_fft_rx.sv  --  FFT stream port registers
// ============================================================================
module yice_fft_rx
  import yice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 fft_valid,
  output logic                 fft_ready,
  input  logic [FFT_DATA-1:0]  fft_data,
  input  logic [FFT_TAG-1:0]   fft_tag,
  input  logic                 room,
  input  logic                 active,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data
);

  logic ready;
  logic accept;
  logic beat_clk;

  // Handshake, held low by the domain reset from its first instant
  assign fft_ready = ready & active & rst_n;
  assign accept    = fft_valid & fft_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready      <= room;
      beat_valid <= accept;
    end
  end

  // Beat register
  yice_icg u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {fft_tag, fft_data};
  end

endmodule
