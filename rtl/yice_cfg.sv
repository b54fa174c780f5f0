// ============================================================================
// yice_cfg.sv  --  configuration packet parser and global registers
// ============================================================================
module yice_cfg
  import yice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                head_valid,
  input  logic [15:8]         head_tag,
  input  logic [FIELD-1:0]    head_value,
  input  logic [CHANNELS-1:0] gate_ok,
  output logic                pop,
  output logic                send,
  output logic [1:0]          send_chan,
  output logic [CFG_ADDR-1:0] send_addr,
  output logic [FIELD-1:0]    send_data,
  output logic [CHANNELS-1:0] want,
  output logic [CHANNELS-1:0] gate_hold,
  output logic [CHANNELS-1:0] init_stop
);

  logic                is_config;
  logic                is_global;
  logic [1:0]          chan;
  logic [CFG_ADDR-1:0] addr;
  logic                gate_write;
  logic                init_start;
  logic                chan_write;
  logic                head_send;
  logic                dropped;
  logic [CHANNELS-1:0] init_wait;
  logic [CHANNELS-1:0] init_ready;
  logic [CHANNELS-1:0] init_grant;
  logic                init_send;
  logic [1:0]          init_chan;

  // Packet decode
  assign is_config  = head_valid & (head_tag[15:14] == KIND_CONFIG);
  assign is_global  = head_tag[11];
  assign chan       = head_tag[13:12];
  assign addr       = head_tag[10:8];
  assign gate_write = is_config & is_global & (addr == REG_GATE);
  assign init_start = is_config & ~is_global & (addr == REG_CTRL) & head_value[0];
  assign chan_write = is_config & ~is_global & ((addr == REG_STEPS) | (addr == REG_HINIT) | (addr == REG_CINIT));

  // Other global addresses, unlisted channel addresses and a CTRL write
  // without init have no effect, so they are dropped here
  assign dropped = is_config & ~gate_write & ~init_start & ~chan_write;

  // Global register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_hold <= '0;
    end else if (gate_write) begin
      gate_hold <= head_value[CHANNELS-1:0];
    end
  end

  // Table initialization: stop, drain, write, resume
  for (genvar n = 0; n < CHANNELS; n++) begin : g_init
    logic                 start;
    logic                 done;
    logic                 due;
    logic [INIT_BITS-1:0] count;
    logic                 stop;
    logic                 pending;
    logic                 init_enable;
    logic                 init_clk;

    assign start         = init_start & (chan == 2'(n));
    assign done          = count == INIT_BITS'(INIT_CYCLES - 1);
    assign init_ready[n] = due & gate_ok[n];
    assign init_stop[n]  = stop;
    assign init_wait[n]  = pending;

    // Sequencer clock runs only during a sequence
    assign init_enable = start | stop | ~rst_n;

    yice_icg u_init_gate (
      .clk         (clk),
      .enable      (init_enable),
      .test_enable (test_mode),
      .gclk        (init_clk)
    );

    always_ff @(posedge init_clk) begin
      if (!rst_n) begin
        stop    <= 1'b0;
        pending <= 1'b0;
        due     <= 1'b0;
        count   <= '0;
      end else if (start) begin
        stop    <= 1'b1;
        pending <= 1'b1;
        due     <= 1'b0;
        count   <= '0;
      end else if (stop) begin
        if (!done) begin
          count <= count + 1'b1;
        end
        if (init_grant[n]) begin
          pending <= 1'b0;
          due     <= 1'b0;
        end else if (pending && count == INIT_BITS'(INIT_DRAIN - 1)) begin
          due <= 1'b1;
        end
        if (done && !pending) begin
          stop <= 1'b0;
        end
      end
    end
  end

  // One init write at a time, lowest channel first
  always_comb begin
    init_grant = '0;
    init_chan  = '0;
    for (int n = CHANNELS - 1; n >= 0; n--) begin
      if (init_ready[n]) begin
        init_grant = CHANNELS'(1) << n;
        init_chan  = 2'(n);
      end
    end
  end

  assign init_send = init_ready != '0;

  // A channel write waits behind an init write of its channel, so writes
  // reach the partition in stream order
  assign head_send = chan_write & gate_ok[chan] & ~init_wait[chan] & ~init_send;

  // Bus request
  assign send      = init_send | head_send;
  assign send_chan = init_send ? init_chan : chan;
  assign send_addr = init_send ? REG_CTRL : addr;
  assign send_data = init_send ? FIELD'(1) : head_value;

  assign pop = gate_write | init_start | dropped | head_send;

  // Activity
  for (genvar n = 0; n < CHANNELS; n++) begin : g_want
    assign want[n] = init_stop[n] | (chan_write & (chan == 2'(n)));
  end

endmodule
