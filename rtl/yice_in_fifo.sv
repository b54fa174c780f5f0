// ============================================================================
// yice_in_fifo.sv  --  asynchronous input FIFO, FFT to core
// ============================================================================
module yice_in_fifo
  import yice_pkg::*;
(
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 test_mode,
  input  logic                 wr_valid,
  input  logic [BEAT_BITS-1:0] wr_data,
  output logic                 wr_room,
  output logic                 wr_active,
  input  logic                 rd_clk,
  input  logic                 rd_arst_n,
  input  logic                 rd_rst_n,
  input  logic                 rd_clock_seen,
  output logic                 rd_valid,
  output logic [BEAT_BITS-1:0] rd_data,
  input  logic                 rd_pop
);

  localparam int PTR = FIFO_ADDR + 1;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR-1:0] from_gray(input logic [PTR-1:0] code);
    logic [PTR-1:0] value;
    value[PTR-1] = code[PTR-1];
    for (int i = PTR - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  logic [BEAT_BITS-1:0] entries [FIFO_DEPTH];

  logic           wr_run;
  logic           wr_run_arst_n;
  logic           rd_run;
  logic           rd_run_arst_n;
  logic           write;
  logic [PTR-1:0] wr_ptr;
  logic [PTR-1:0] wr_ptr_next;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] wr_gray_rd;
  logic [PTR-1:0] wr_ptr_rd;
  logic [PTR-1:0] used_next;
  logic [PTR-1:0] rd_ptr;
  logic [PTR-1:0] rd_ptr_next;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] rd_gray_wr;
  logic [PTR-1:0] rd_ptr_wr;
  logic           load;
  logic           head_clk;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Each side runs only while both are out of reset. Either reset reaches
  // both sides at once, and each release passes a synchronizer, so both
  // pointers stay at zero until both sides are out of reset. rd_run is
  // known only once the core clock runs, so rd_clock_seen holds this side
  // until then.
  assign wr_run_arst_n = wr_rst_n & rd_run & rd_clock_seen;

  yice_rst_sync u_wr_run (
    .clk    (wr_clk),
    .arst_n (wr_run_arst_n),
    .rst_n  (wr_run)
  );

  assign wr_active = wr_run;

  yice_sync #(
    .WIDTH (PTR)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_run),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  assign rd_ptr_wr = from_gray(rd_gray_wr);

  // Write pointer
  assign write       = wr_valid & wr_run;
  assign wr_ptr_next = wr_ptr + PTR'(write);

  always_ff @(posedge wr_clk) begin
    if (!wr_run) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // Room for the beat that the port may take next, behind the one held now
  assign used_next = wr_ptr_next - rd_ptr_wr;
  assign wr_room   = wr_run & (used_next <= PTR'(FIFO_DEPTH - 2));

  // Storage, one clock gate per entry
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic                 entry_write;
    logic [BEAT_BITS-1:0] entry;

    assign entry_write = write & (wr_ptr[FIFO_ADDR-1:0] == FIFO_ADDR'(i));

    yice_icg u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign entries[i] = entry;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign rd_run_arst_n = rd_arst_n & rd_rst_n & wr_rst_n;

  yice_rst_sync u_rd_run (
    .clk    (rd_clk),
    .arst_n (rd_run_arst_n),
    .rst_n  (rd_run)
  );

  yice_sync #(
    .WIDTH (PTR)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_run),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  assign wr_ptr_rd = from_gray(wr_gray_rd);

  // Head register, refilled as it is popped
  assign load        = rd_run & (rd_ptr != wr_ptr_rd) & (~rd_valid | rd_pop);
  assign rd_ptr_next = rd_ptr + PTR'(load);

  always_ff @(posedge rd_clk) begin
    if (!rd_run) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_ptr   <= rd_ptr_next;
      rd_gray  <= to_gray(rd_ptr_next);
      rd_valid <= load | (rd_valid & ~rd_pop);
    end
  end

  yice_icg u_head_gate (
    .clk         (rd_clk),
    .enable      (load),
    .test_enable (test_mode),
    .gclk        (head_clk)
  );

  // Storage is stable here, because the write pointer reaches this side two
  // flops after the entry was written
  always_ff @(posedge head_clk) begin
    rd_data <= entries[rd_ptr[FIFO_ADDR-1:0]];
  end

endmodule
