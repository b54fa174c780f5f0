Release 1.1 RTL change against release 1.0: the skip of an older head in
chan_seq, the debit output of yice_chan, the debit bit of the spine stations
and the signed credit count of yice_port_ctrl. eco/release.mk applies it to
a copy of rtl/. Written with git diff from the 1.1 sources.

diff --git a/rtl/chan_seq.sv b/rtl/chan_seq.sv
index 20dfe46..40365b3 100644
--- a/rtl/chan_seq.sv
+++ b/rtl/chan_seq.sv
@@ -55,6 +55,7 @@ module chan_seq
   output logic [8:0]  res_group,
   // Port signals
   output logic        credit,
+  output logic        debit,
   output logic        busy
 );
 
@@ -98,6 +99,9 @@ module chan_seq
   logic       release_head;
   logic       credit_back;
   logic       early_last;
+  logic       in_step;
+  logic       sym_start;
+  logic       skip;
 
   assign distance     = head_sym - dec_sym;
   assign order_ok     = (dec_order != 4'd0) && (dec_order <= 4'(ORDER_MAX));
@@ -106,6 +110,7 @@ module chan_seq
   assign update       = dec_valid && paired && order_ok && table_ok;
   assign last         = dec_valid && dec_last;
   assign release_head = last && head_valid && (distance == 2'd0);
+  assign skip         = dec_valid && head_valid && (distance == 2'd3) && in_step && (sym_start || dec_last);
   assign credit_back  = last && !release_head;
   assign early_last   = last && (k_cur != 11'(SUBCARRIERS - 1));
 
@@ -129,6 +134,8 @@ module chan_seq
   logic       bad_next   [2];
   logic       head_next;
   logic       head_valid_next;
+  buf_state_t state_final [2];
+  logic       head_final;
   logic [9:0] prev_next;
   logic       beat_full;
   logic       filling;
@@ -202,7 +209,15 @@ module chan_seq
     if (beat_full && !(head_valid && !release_head) && !other_full) begin
       head_next = full_buf;
     end
-    head_valid_next = (state_next[0] == BUF_FULL) || (state_next[1] == BUF_FULL);
+
+    // A skip releases the head after the beat of the same cycle
+    state_final = state_next;
+    head_final  = head_next;
+    if (skip) begin
+      state_final[head_buf] = BUF_EMPTY;
+      head_final            = !head_buf;
+    end
+    head_valid_next = (state_final[0] == BUF_FULL) || (state_final[1] == BUF_FULL);
   end
 
   always_ff @(posedge clk) begin
@@ -216,14 +231,29 @@ module chan_seq
       head_buf     <= 1'b0;
       prev_index   <= 10'd0;
     end else begin
-      buf_state  <= state_next;
+      buf_state  <= state_final;
       buf_sym    <= sym_next;
       buf_bad    <= bad_next;
-      head_buf   <= head_next;
+      head_buf   <= head_final;
       prev_index <= prev_next;
     end
   end
 
+  // Symbol start and the first release at d = 0 after a core reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sym_start <= 1'b0;
+      in_step   <= 1'b0;
+    end else begin
+      if (dec_valid) begin
+        sym_start <= dec_last;
+      end
+      if (release_head) begin
+        in_step <= 1'b1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Subcarrier count and on-demand sample read
   // ==========================================================================
@@ -231,7 +261,7 @@ module chan_seq
   logic read_due_next;
   logic head_change;
 
-  assign head_change   = (head_valid_next != head_valid) || (head_next != head_buf);
+  assign head_change   = (head_valid_next != head_valid) || (head_final != head_buf);
   assign read_due_next = (k_next[1:0] == 2'd0) || last || head_change ||
                          (read_due && !(dec_valid && (read_sel != 4'd0)));
 
@@ -244,13 +274,13 @@ module chan_seq
       k_cur    <= k_next;
       read_due <= read_due_next;
       for (int i = 0; i < 4; i++) begin
-        read_sel[i] <= head_valid_next && read_due_next && ({head_next, k_next[10]} == 2'(i));
+        read_sel[i] <= head_valid_next && read_due_next && ({head_final, k_next[10]} == 2'(i));
       end
     end
   end
 
   // ==========================================================================
-  // Credits, one pulse per credit
+  // Credits, one pulse per credit, and debits for skipped buffers
   // ==========================================================================
   logic [2:0] credit_pending;
   logic [2:0] credit_total;
@@ -267,6 +297,14 @@ module chan_seq
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      debit <= 1'b0;
+    end else begin
+      debit <= skip;
+    end
+  end
+
   // ==========================================================================
   // Table initialization and prefetch restart
   // ==========================================================================
diff --git a/rtl/yice_chan.sv b/rtl/yice_chan.sv
index 71002d3..377f7cc 100644
--- a/rtl/yice_chan.sv
+++ b/rtl/yice_chan.sv
@@ -35,6 +35,7 @@ module yice_chan
   input  logic [2:0]  cfg_addr,
   input  logic [15:0] cfg_data,
   output logic        credit,
+  output logic        debit,
   output logic        busy,
   // verilator lint_off UNUSEDSIGNAL
   input  logic        scan_en,
@@ -193,6 +194,7 @@ module yice_chan
     .res_entry     (res_entry),
     .res_group     (res_group),
     .credit        (credit),
+    .debit         (debit),
     .busy          (busy)
   );
 
diff --git a/rtl/yice_port_ctrl.sv b/rtl/yice_port_ctrl.sv
index fcc1d41..05bb2c8 100644
--- a/rtl/yice_port_ctrl.sv
+++ b/rtl/yice_port_ctrl.sv
@@ -21,6 +21,7 @@ module yice_port_ctrl
   input  logic                spine_llr_valid,
   input  logic [LLR_BITS-1:0] spine_llr_data,
   input  logic                spine_credit,
+  input  logic                spine_debit,
   input  logic                gate_ok,
   input  logic                init_stop,
   output logic                wake,
@@ -38,6 +39,7 @@ module yice_port_ctrl
   logic [SUBCARRIER_BITS-1:0] subcarrier;
   logic [CREDIT_BITS-1:0]     credits;
   logic [CREDIT_BITS-1:0]     credits_next;
+  logic                       credits_positive;
   logic [HOLDOFF_BITS-1:0]    holdoff;
   logic [HOLDOFF_BITS-1:0]    holdoff_next;
   logic [FLIGHT_BITS-1:0]     flight;
@@ -109,8 +111,14 @@ module yice_port_ctrl
     if (accept && dec_last) begin
       credits_next = credits_next - 1'b1;
     end
+    if (spine_debit) begin
+      credits_next = credits_next - 1'b1;
+    end
   end
 
+  // The count is signed, since a decN_last can meet a debit on its way
+  assign credits_positive = !credits_next[CREDIT_BITS-1] && (credits_next != '0);
+
   // Hold-off after a last off subcarrier 2047
   always_comb begin
     if (early_last) begin
@@ -123,7 +131,7 @@ module yice_port_ctrl
   end
 
   // Acceptance
-  assign ready_next = ~accept & (credits_next != '0) & (holdoff_next == '0) & gate_ok_q & ~init_stop_q;
+  assign ready_next = ~accept & credits_positive & (holdoff_next == '0) & gate_ok_q & ~init_stop_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/yice_top.sv b/rtl/yice_top.sv
index 7e12e86..36151be 100644
--- a/rtl/yice_top.sv
+++ b/rtl/yice_top.sv
@@ -132,6 +132,7 @@ module yice_top
   logic [CHANNELS-1:0][CFG_ADDR-1:0]   chan_cfg_addr;
   logic [CHANNELS-1:0][FIELD-1:0]      chan_cfg_data;
   logic [CHANNELS-1:0]                 chan_credit;
+  logic [CHANNELS-1:0]                 chan_debit;
   logic [CHANNELS-1:0]                 chan_busy;
 
   // Partition scan outputs are stitched after scan insertion
@@ -382,9 +383,9 @@ module yice_top
     logic                  mid_dec_valid;
     logic [DEC_WORD-1:0]   mid_dec_word;
     logic [DEC_WORD-1:0]   end_dec_word;
-    logic [1:0]            mid_llr_control;
+    logic [2:0]            mid_llr_control;
     logic [LLR_BITS-1:0]   mid_llr_data;
-    logic [1:0]            end_llr_control;
+    logic [2:0]            end_llr_control;
     logic [LLR_BITS-1:0]   end_llr_data;
     logic [1:0]            mid_smp_control;
     logic [SMP_WORD-1:0]   mid_smp_word;
@@ -410,6 +411,7 @@ module yice_top
       .spine_llr_valid (end_llr_control[0]),
       .spine_llr_data  (end_llr_data),
       .spine_credit    (end_llr_control[1]),
+      .spine_debit     (end_llr_control[2]),
       .gate_ok         (gate_ok[n]),
       .init_stop       (init_stop[n]),
       .wake            (wake[n]),
@@ -445,21 +447,21 @@ module yice_top
     assign chan_dec_sym[n]  = end_dec_word[DEC_BITS+SYM_BITS-1:DEC_BITS];
     assign chan_dec_last[n] = end_dec_word[DEC_WORD-1];
 
-    // Output words and credits back up the spine
+    // Output words, credits and debits back up the spine
     yice_station #(
-      .CONTROL (2),
+      .CONTROL (3),
       .DATA    (LLR_BITS)
     ) u_llr_mid (
       .clk         (clk_chan[n]),
       .rst_n       (chan_rst_n[n]),
-      .control_in  ({chan_credit[n], chan_llr_valid[n]}),
+      .control_in  ({chan_debit[n], chan_credit[n], chan_llr_valid[n]}),
       .data_in     (chan_llr_data[n]),
       .control_out (mid_llr_control),
       .data_out    (mid_llr_data)
     );
 
     yice_station #(
-      .CONTROL (2),
+      .CONTROL (3),
       .DATA    (LLR_BITS)
     ) u_llr_end (
       .clk         (clk_chan[n]),
@@ -525,6 +527,7 @@ module yice_top
     .cfg_addr  (chan_cfg_addr[0]),
     .cfg_data  (chan_cfg_data[0]),
     .credit    (chan_credit[0]),
+    .debit     (chan_debit[0]),
     .busy      (chan_busy[0]),
     .scan_en   (scan_en),
     .scan_in   (scan_in[3:0]),
@@ -548,6 +551,7 @@ module yice_top
     .cfg_addr  (chan_cfg_addr[1]),
     .cfg_data  (chan_cfg_data[1]),
     .credit    (chan_credit[1]),
+    .debit     (chan_debit[1]),
     .busy      (chan_busy[1]),
     .scan_en   (scan_en),
     .scan_in   (scan_in[7:4]),
@@ -571,6 +575,7 @@ module yice_top
     .cfg_addr  (chan_cfg_addr[2]),
     .cfg_data  (chan_cfg_data[2]),
     .credit    (chan_credit[2]),
+    .debit     (chan_debit[2]),
     .busy      (chan_busy[2]),
     .scan_en   (scan_en),
     .scan_in   (scan_in[11:8]),
@@ -594,6 +599,7 @@ module yice_top
     .cfg_addr  (chan_cfg_addr[3]),
     .cfg_data  (chan_cfg_data[3]),
     .credit    (chan_credit[3]),
+    .debit     (chan_debit[3]),
     .busy      (chan_busy[3]),
     .scan_en   (scan_en),
     .scan_in   (scan_in[15:12]),
