// ============================================================================
// chan_symbuf.sv  --  double-buffered symbol store
// ============================================================================
module chan_symbuf
  import yice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  // Beat from the sample bus
  input  logic                   beat_store,
  input  logic                   beat_buf,
  input  logic [9:0]             beat_index,
  input  logic [63:0]            beat_data,
  // Read for the decision in stage 0
  input  logic                   dec_valid,
  input  logic [3:0]             read_sel,
  input  logic [9:0]             k_cur,
  output logic signed [PREC-1:0] y_i,
  output logic signed [PREC-1:0] y_q
);

  localparam int P = PREC;

  // ==========================================================================
  // Write of two beats as one word
  // ==========================================================================
  logic [63:0]  even_half;
  logic [3:0]   wr_ce;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;

  always_ff @(posedge clk) begin
    if (beat_store && !beat_index[0]) begin
      even_half <= beat_data;
    end
    if (beat_store && beat_index[0]) begin
      wr_data <= {beat_data, even_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ce   <= 4'd0;
      wr_addr <= 8'd0;
    end else begin
      wr_ce <= 4'd0;
      if (beat_store && beat_index[0]) begin
        wr_ce[{beat_buf, beat_index[9]}] <= 1'b1;
        wr_addr                          <= beat_index[8:1];
      end
    end
  end

  // ==========================================================================
  // SRAMs, buffer b half h at index 2b + h
  // ==========================================================================
  logic [3:0]   rd_en;
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr  [4];
  logic [127:0] ram_rdata [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rd_en[i]    = dec_valid && read_sel[i];
      ram_ce[i]   = rd_en[i] || wr_ce[i];
      ram_we[i]   = wr_ce[i] && !rd_en[i];
      ram_addr[i] = rd_en[i] ? k_cur[9:2] : wr_addr;
    end
  end

  yice_sram u_buf0_half0 (.clk(clk), .ce(ram_ce[0]), .we(ram_we[0]), .addr(ram_addr[0]), .wdata(wr_data), .rdata(ram_rdata[0]));
  yice_sram u_buf0_half1 (.clk(clk), .ce(ram_ce[1]), .we(ram_we[1]), .addr(ram_addr[1]), .wdata(wr_data), .rdata(ram_rdata[1]));
  yice_sram u_buf1_half0 (.clk(clk), .ce(ram_ce[2]), .we(ram_we[2]), .addr(ram_addr[2]), .wdata(wr_data), .rdata(ram_rdata[2]));
  yice_sram u_buf1_half1 (.clk(clk), .ce(ram_ce[3]), .we(ram_we[3]), .addr(ram_addr[3]), .wdata(wr_data), .rdata(ram_rdata[3]));

  // ==========================================================================
  // Read word in stage 2, sample select in stage 3
  // ==========================================================================
  logic         read_s1;
  logic [1:0]   read_ram_s1;
  logic [1:0]   entry_s1;
  logic [1:0]   entry_s2;
  logic [127:0] word_s2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_s1 <= 1'b0;
    end else begin
      read_s1 <= rd_en != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_ram_s1 <= {rd_en[3] || rd_en[2], rd_en[3] || rd_en[1]};
    entry_s1    <= k_cur[1:0];
    entry_s2    <= entry_s1;
    if (read_s1) begin
      word_s2 <= ram_rdata[read_ram_s1];
    end
  end

  always_ff @(posedge clk) begin
    y_i <= word_s2[32*entry_s2 + 16 - P +: P];
    y_q <= word_s2[32*entry_s2 + 32 - P +: P];
  end

endmodule
