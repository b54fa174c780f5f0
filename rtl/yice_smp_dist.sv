// ============================================================================
// yice_smp_dist.sv  --  sample and configuration bus to the partitions
// ============================================================================
module yice_smp_dist
  import yice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  head_valid,
  input  logic [BEAT_BITS-1:0]  head_data,
  input  logic [CHANNELS-1:0]   gate_ok,
  input  logic                  cfg_send,
  input  logic [1:0]            cfg_chan,
  input  logic [CFG_ADDR-1:0]   cfg_addr,
  input  logic [FIELD-1:0]      cfg_data,
  output logic                  pop,
  output logic [CHANNELS-1:0]   want,
  output logic [CHANNELS-1:0]   bus_smp_valid,
  output logic [CHANNELS-1:0]   bus_cfg_valid,
  output logic [FFT_DATA-1:0]   bus_data,
  output logic [INDEX_BITS-1:0] bus_index,
  output logic [SYM_BITS-1:0]   bus_sym
);

  logic [FFT_TAG-1:0]    tag;
  logic [1:0]            chan;
  logic                  is_sample;
  logic                  is_dropped;
  logic                  smp_send;
  logic                  bus_load;
  logic                  bus_clk;
  logic [CHANNELS-1:0]   smp_select;
  logic [CHANNELS-1:0]   cfg_select;

  // Beat decode
  assign tag        = head_data[BEAT_BITS-1:FFT_DATA];
  assign chan       = tag[13:12];
  assign is_sample  = head_valid & (tag[15:14] == KIND_SAMPLE);
  assign is_dropped = head_valid & tag[15];

  for (genvar n = 0; n < CHANNELS; n++) begin : g_select
    assign want[n]       = is_sample & (chan == 2'(n));
    assign cfg_select[n] = cfg_send & (cfg_chan == 2'(n));
  end

  // Send only through an open gate. The wait at the head is itself activity,
  // so a closed gate opens within a cycle and a partition never stalls the
  // FIFO.
  assign smp_send   = is_sample & gate_ok[chan] & ~cfg_send;
  assign smp_select = smp_send ? want : '0;
  assign pop        = smp_send | is_dropped;

  // Bus valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_smp_valid <= '0;
      bus_cfg_valid <= '0;
    end else begin
      bus_smp_valid <= smp_select;
      bus_cfg_valid <= cfg_select;
    end
  end

  // Bus payload, shared by samples and register writes
  assign bus_load = smp_send | cfg_send | ~rst_n;

  yice_icg u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (test_mode),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      bus_data  <= '0;
      bus_index <= '0;
      bus_sym   <= '0;
    end else if (cfg_send) begin
      bus_data  <= {head_data[FFT_DATA-1:FIELD], cfg_data};
      bus_index <= INDEX_BITS'(cfg_addr);
    end else begin
      bus_data  <= head_data[FFT_DATA-1:0];
      bus_index <= tag[INDEX_BITS-1:0];
      bus_sym   <= tag[11:10];
    end
  end

endmodule
