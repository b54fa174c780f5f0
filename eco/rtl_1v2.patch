diff -ruN a/rtl/chan_symbuf.sv b/rtl/chan_symbuf.sv
--- a/rtl/chan_symbuf.sv
+++ b/rtl/chan_symbuf.sv
@@ -6,6 +6,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   // Beat from the sample bus
   input  logic                   beat_store,
   input  logic                   beat_buf,
@@ -29,13 +30,30 @@
   logic [7:0]   wr_addr;
   logic [127:0] wr_data;
 
-  always_ff @(posedge clk) begin
-    if (beat_store && !beat_index[0]) begin
-      even_half <= beat_data;
-    end
-    if (beat_store && beat_index[0]) begin
-      wr_data <= {beat_data, even_half};
-    end
+  // Each half of the word is clocked only by the beat that loads it
+  logic even_clk;
+  logic odd_clk;
+
+  yice_icg u_even_gate (
+    .clk         (clk),
+    .enable      (beat_store && !beat_index[0]),
+    .test_enable (scan_en),
+    .gclk        (even_clk)
+  );
+
+  yice_icg u_odd_gate (
+    .clk         (clk),
+    .enable      (beat_store && beat_index[0]),
+    .test_enable (scan_en),
+    .gclk        (odd_clk)
+  );
+
+  always_ff @(posedge even_clk) begin
+    even_half <= beat_data;
+  end
+
+  always_ff @(posedge odd_clk) begin
+    wr_data <= {beat_data, even_half};
   end
 
   always_ff @(posedge clk) begin
@@ -95,9 +113,20 @@
     read_ram_s1 <= {rd_en[3] || rd_en[2], rd_en[3] || rd_en[1]};
     entry_s1    <= k_cur[1:0];
     entry_s2    <= entry_s1;
-    if (read_s1) begin
-      word_s2 <= ram_rdata[read_ram_s1];
-    end
+  end
+
+  // The read word is clocked only in the cycle after a read
+  logic word_clk;
+
+  yice_icg u_word_gate (
+    .clk         (clk),
+    .enable      (read_s1),
+    .test_enable (scan_en),
+    .gclk        (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
+    word_s2 <= ram_rdata[read_ram_s1];
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/chan_tables.sv b/rtl/chan_tables.sv
--- a/rtl/chan_tables.sv
+++ b/rtl/chan_tables.sv
@@ -6,6 +6,7 @@
 (
   input  logic                   clk,
   input  logic                   rst_n,
+  input  logic                   scan_en,
   // Prefetch control
   input  logic [8:0]             group_next,
   input  logic                   fetch_hold,
@@ -93,9 +94,9 @@
   logic         slot_ok   [2];
 
   // Gather register, which is also the write data of every table SRAM
-  logic [31:0]  gather_h  [4];
-  logic [31:0]  gather_m  [4];
-  logic [63:0]  gather_c  [4];
+  logic [3:0][31:0] gather_h;
+  logic [3:0][31:0] gather_m;
+  logic [3:0][63:0] gather_c;
   logic [127:0] wd_est;
   logic [127:0] wd_mean;
   logic [127:0] wd_cov    [2];
@@ -153,29 +154,48 @@
   assign write_now[1] = do_write && res_group[0];
   assign end_now     = res_valid && res_end;
 
-  always_ff @(posedge clk) begin
-    if (init_load) begin
-      for (int e = 0; e < 4; e++) begin
-        gather_h[e] <= {16'd0, h_init};
-        gather_m[e] <= 32'd0;
-        gather_c[e] <= {32'd0, c_init, c_init};
-      end
-    end else if (take) begin
-      if (res_start && base_ok) begin
-        for (int e = 0; e < 4; e++) begin
-          gather_h[e] <= rd_est[base_slot][32*e +: 32];
-          gather_m[e] <= rd_mean[base_slot][32*e +: 32];
-          gather_c[e] <= rd_cov[2*base_slot + e/2][64*(e%2) +: 64];
-        end
-      end
-      if (res_update) begin
-        gather_h[res_entry] <= {new_h[22][2*P-1 -: P], {PAD{1'b0}}, new_h[22][P-1:0], {PAD{1'b0}}};
-        gather_m[res_entry] <= {new_m[22][2*P-1 -: P], {PAD{1'b0}}, new_m[22][P-1:0], {PAD{1'b0}}};
-        gather_c[res_entry] <= {scale_q, scale_i, new_c[22][3*P-3 -: P], {PAD{1'b0}},
-                                1'b0, new_c[22][2*P-3 -: P-1], {PAD{1'b0}},
-                                1'b0, new_c[22][P-2:0], {PAD{1'b0}}};
+  // Each gather word is clocked only when it loads. A word loads at a table
+  // initialization, at the first result of a group that rereads its base,
+  // and at an update of its own entry, which overrides the reread. Each
+  // word is one packed register of its own generate block, so that it is
+  // read as flip-flops and not as a memory.
+  for (genvar e = 0; e < 4; e++) begin : g_gather
+    logic        load;
+    logic        gclk;
+    logic [31:0] h_q;
+    logic [31:0] m_q;
+    logic [63:0] c_q;
+
+    assign load = init_load || (take && ((res_start && base_ok) || (res_update && res_entry == e)));
+
+    yice_icg u_gate (
+      .clk         (clk),
+      .enable      (load),
+      .test_enable (scan_en),
+      .gclk        (gclk)
+    );
+
+    always_ff @(posedge gclk) begin
+      if (init_load) begin
+        h_q <= {16'd0, h_init};
+        m_q <= 32'd0;
+        c_q <= {32'd0, c_init, c_init};
+      end else if (res_update && res_entry == e) begin
+        h_q <= {new_h[22][2*P-1 -: P], {PAD{1'b0}}, new_h[22][P-1:0], {PAD{1'b0}}};
+        m_q <= {new_m[22][2*P-1 -: P], {PAD{1'b0}}, new_m[22][P-1:0], {PAD{1'b0}}};
+        c_q <= {scale_q, scale_i, new_c[22][3*P-3 -: P], {PAD{1'b0}},
+                1'b0, new_c[22][2*P-3 -: P-1], {PAD{1'b0}},
+                1'b0, new_c[22][P-2:0], {PAD{1'b0}}};
+      end else begin
+        h_q <= rd_est[base_slot][32*e +: 32];
+        m_q <= rd_mean[base_slot][32*e +: 32];
+        c_q <= rd_cov[2*base_slot + e/2][64*(e%2) +: 64];
       end
     end
+
+    assign gather_h[e] = h_q;
+    assign gather_m[e] = m_q;
+    assign gather_c[e] = c_q;
   end
 
   always_ff @(posedge clk) begin
@@ -267,16 +287,32 @@
 
   assign write_busy = cmd_we[0] || cmd_we[1];
 
-  // Read data is registered straight from the macros
-  always_ff @(posedge clk) begin
-    for (int p = 0; p < 2; p++) begin
-      if (slot_load[p]) begin
-        slot_est[p]       <= rd_est[p];
-        slot_mean[p]      <= rd_mean[p];
-        slot_cov[2*p]     <= rd_cov[2*p];
-        slot_cov[2*p + 1] <= rd_cov[2*p + 1];
-      end
+  // Read data is registered straight from the macros, each slot on a clock
+  // that runs only when the slot loads, in packed registers of the slot's
+  // own generate block
+  for (genvar p = 0; p < 2; p++) begin : g_slot
+    logic         gclk;
+    logic [127:0] est_q;
+    logic [127:0] mean_q;
+    logic [255:0] cov_q;
+
+    yice_icg u_gate (
+      .clk         (clk),
+      .enable      (slot_load[p]),
+      .test_enable (scan_en),
+      .gclk        (gclk)
+    );
+
+    always_ff @(posedge gclk) begin
+      est_q  <= rd_est[p];
+      mean_q <= rd_mean[p];
+      cov_q  <= {rd_cov[2*p + 1], rd_cov[2*p]};
     end
+
+    assign slot_est[p]       = est_q;
+    assign slot_mean[p]      = mean_q;
+    assign slot_cov[2*p]     = cov_q[127:0];
+    assign slot_cov[2*p + 1] = cov_q[255:128];
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/yice_chan.sv b/rtl/yice_chan.sv
--- a/rtl/yice_chan.sv
+++ b/rtl/yice_chan.sv
@@ -207,6 +207,7 @@
   chan_symbuf u_symbuf (
     .clk        (clk),
     .rst_n      (rst_n),
+    .scan_en    (scan_en),
     .beat_store (beat_store),
     .beat_buf   (beat_buf),
     .beat_index (smp_index_r),
@@ -254,6 +255,7 @@
   chan_tables u_tables (
     .clk           (clk),
     .rst_n         (rst_n),
+    .scan_en       (scan_en),
     .group_next    (group_next),
     .fetch_hold    (fetch_hold),
     .discard       (discard),
