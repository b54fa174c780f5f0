Release 1.1 bench change against release 1.0: the pairing of release 1.1 in
the model, the skip and lag runs, the run at abs(H)^2 = 2^23, and the probe
that checks each paired sample word and each cycle's credit count beside the
bench. eco/release.mk applies it to a copy of tb/ and tests/. Written with
git diff from the 1.1 sources.

diff --git a/tb/yice_ref.sv b/tb/yice_ref.sv
index a8efa39..1f853ec 100644
--- a/tb/yice_ref.sv
+++ b/tb/yice_ref.sv
@@ -312,6 +312,19 @@ package yice_ref;
     int            subcarrier_count;
     decision_t     pending[$];
 
+    // Skips, from the first release at d = 0 after a reset, and symbol
+    // starts, from the first decN_last
+    bit            in_step;
+    bit            at_start;
+    int            skipped_buffer;
+    int            skips;
+
+    // Runs of decisions erased by pairing that hold a skip
+    int            erased_run;
+    int            run_skips;
+    int            lost_runs  [$];
+    int            lost_skips [$];
+
     // Leading one of abs(H)^2 over valid decisions, kept across resets
     int            exponents [64];
 
@@ -348,6 +361,35 @@ package yice_ref;
       dropped          = 0;
       subcarrier_count = 0;
       pending.delete();
+      in_step          = 0;
+      at_start         = 0;
+      skipped_buffer   = -1;
+      close_run();
+    endfunction
+
+    function int full_buffers();
+      int count;
+      count = 0;
+      for (int b = 0; b < 2; b++)
+        if (state[b] == BUFFER_FULL)
+          count++;
+      return count;
+    endfunction
+
+    function void close_run();
+      if (run_skips > 0) begin
+        lost_runs.push_back(erased_run);
+        lost_skips.push_back(run_skips);
+      end
+      erased_run = 0;
+      run_skips  = 0;
+    endfunction
+
+    // A skip held back until the sample beat of its cycle is done
+    function void release_skipped();
+      if (skipped_buffer >= 0)
+        state[skipped_buffer] = BUFFER_EMPTY;
+      skipped_buffer = -1;
     endfunction
 
     function int filling();
@@ -427,15 +469,19 @@ package yice_ref;
         quality[fill[b]] = QUALITY_UNKNOWN;
     endfunction
 
-    // Pairing at acceptance; returns 1 when the port gets a credit back
+    // Pairing at acceptance; returns 1 when the port gets a credit back. A
+    // release at d = 0 is at once, ahead of a beat in the same cycle. A skip
+    // is too unless hold_skip is set, and then waits for release_skipped.
     function bit accept(logic [15:0] data, int dec_symbol, bit last, longint cycle, bit init_before,
-                        output bit released);
+                        bit hold_skip, output bit released, output bit skipped, output bit debit);
       decision_t d;
       int        h;
       int        distance;
       bit        returned;
       returned = 0;
       released = 0;
+      skipped  = 0;
+      debit    = 0;
       h = head();
 
       d.data        = data;
@@ -459,17 +505,36 @@ package yice_ref;
       end
       pending.push_back(d);
 
+      // Until in step, d = 3 is a lag of three symbols
+      skipped = h >= 0 && distance == 3 && in_step && (at_start || last);
+      if (h >= 0 && distance == 0 && quality[fill[h]] != QUALITY_BAD)
+        close_run();
+      else
+        erased_run++;
+      if (skipped) begin
+        skips++;
+        run_skips++;
+        debit = 1;
+        if (hold_skip)
+          skipped_buffer = h;
+        else
+          state[h] = BUFFER_EMPTY;
+      end
+
+      // A skip on a decN_last also returns its credit
       if (last) begin
-        if (h < 0 || distance != 0)
-          returned = 1;
-        else begin
+        if (h >= 0 && distance == 0) begin
           state[h] = BUFFER_EMPTY;
           released = 1;
+          in_step  = 1;
         end
+        else
+          returned = 1;
         subcarrier_count = 0;
       end
       else
         subcarrier_count = (subcarrier_count + 1) % SUBCARRIERS;
+      at_start = last;
       return returned;
     endfunction
 
diff --git a/tb/yice_tb.sv b/tb/yice_tb.sv
index 6992fdc..8be92ad 100644
--- a/tb/yice_tb.sv
+++ b/tb/yice_tb.sv
@@ -16,6 +16,7 @@ module yice_tb;
   localparam int     INIT_RESUME   = 320;
   localparam int     SYMBOL_FFT    = 8576;     // 21,440 core cycles
   localparam real    RACE_NS       = 300.0;
+  localparam int     DEBIT_DELAY   = 8;
 
   // Reset sequence, in reference cycles but for the last step in core cycles
   localparam int     SEQ_HOLD      = 16;
@@ -137,11 +138,13 @@ module yice_tb;
     logic [15:0] tag;
     logic [63:0] data;
     int          gap;
+    int          serial;
   } beat_t;
 
   typedef struct {
     logic [15:0] data;
     logic [1:0]  symbol;
+    int          serial;
     bit          last;
     int          position;
     bit          measure;
@@ -292,6 +295,28 @@ module yice_tb;
     end
   endfunction
 
+  // Symbol of 64-QAM points at amplitude 1 on both axes, on a channel beyond
+  // H = (-2, -2). y is (0.385, -1) for a point on the first diagonal and is
+  // turned with the point, so that at Sh = 0 the estimate saturates at
+  // HI = HQ = -2 within 13 passes from HINIT = -2.
+  function automatic void make_corner(int ch, int serial);
+    int          slot;
+    int          turn;
+    logic [15:0] y_i [4];
+    logic [15:0] y_q [4];
+    int          index [4];
+    y_i   = '{16'sd12616, 16'sd32767, -16'sd12616, -16'sd32767};
+    y_q   = '{-16'sd32767, 16'sd12616, 16'sd32767, -16'sd12616};
+    index = '{6 * 8 + 6, 2 * 8 + 6, 2 * 8 + 2, 6 * 8 + 2};
+    slot  = serial % SLOTS;
+    made[ch][slot] = 1;
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      turn = random32() % 4;
+      tx_point[ch][slot][k]  = {4'd6, 12'(index[turn])};
+      tx_sample[ch][slot][k] = {y_q[turn], y_i[turn]};
+    end
+  endfunction
+
   // ==========================================================================
   // FFT stream driver
   // ==========================================================================
@@ -322,9 +347,10 @@ module yice_tb;
       for (int ch = 0; ch < NCH; ch++)
         if (mask[ch]) begin
           gap = spread ? (((count + 1) * SYMBOL_FFT) / (channels * BEATS) - (count * SYMBOL_FFT) / (channels * BEATS) - 1) : 0;
-          b.tag  = sample_tag(ch, serial[ch] % 4, index);
-          b.data = {tx_sample[ch][serial[ch] % SLOTS][2 * index + 1], tx_sample[ch][serial[ch] % SLOTS][2 * index]};
-          b.gap  = gap;
+          b.tag    = sample_tag(ch, serial[ch] % 4, index);
+          b.data   = {tx_sample[ch][serial[ch] % SLOTS][2 * index + 1], tx_sample[ch][serial[ch] % SLOTS][2 * index]};
+          b.gap    = gap;
+          b.serial = serial[ch];
           fft_queue.push_back(b);
           count++;
         end
@@ -336,9 +362,10 @@ module yice_tb;
     make_symbol(ch, serial);
     for (int index = 0; index < stop; index++)
       if (index != skip) begin
-        b.tag  = sample_tag(ch, serial % 4, index);
-        b.data = {tx_sample[ch][serial % SLOTS][2 * index + 1], tx_sample[ch][serial % SLOTS][2 * index]};
-        b.gap  = 0;
+        b.tag    = sample_tag(ch, serial % 4, index);
+        b.data   = {tx_sample[ch][serial % SLOTS][2 * index + 1], tx_sample[ch][serial % SLOTS][2 * index]};
+        b.gap    = 0;
+        b.serial = serial;
         fft_queue.push_back(b);
       end
   endfunction
@@ -418,6 +445,22 @@ module yice_tb;
   int          init_gap     [NCH];
   int          joint_words  [NCH];
 
+  // Debits reach decN_ready DEBIT_DELAY cycles after the skip's acceptance
+  longint      debit_due    [NCH][$];
+  bit          debit_stall  [NCH];
+
+  // Symbol serial of each buffer fill, and decisions compared with a head
+  // of another symbol number or, at d = 0, of another serial
+  int          fill_serial    [NCH][int];
+  int          lag_erased     [NCH];
+  int          foreign_pairs  [NCH];
+  int          foreign_valid  [NCH];
+  int          foreign_serial [NCH];
+
+  // Last accepted decision, for probes beside the bench
+  item_t       taken_item   [NCH];
+  longint      taken_cycle  [NCH];
+
   function automatic void reset_core_model();
     for (int ch = 0; ch < NCH; ch++) begin
       model[ch].reset();
@@ -427,6 +470,8 @@ module yice_tb;
       init_pending[ch] = 0;
       accepted_before[ch] = 0;
       after_last[ch]   = 1;
+      debit_due[ch].delete();
+      debit_stall[ch]  = 0;
     end
   endfunction
 
@@ -454,6 +499,8 @@ module yice_tb;
             drop_ns[ch] = now_ns();
         end
         credits = model[ch].beat(b.tag[9:0], b.tag[11:10], b.data, opened, lost);
+        if (opened)
+          fill_serial[ch][model[ch].fill[model[ch].filling()]] = b.serial;
         credit_bound[ch] += credits;
         if (credits > 0)
           credit_ns[ch] = now_ns();
@@ -514,6 +561,7 @@ module yice_tb;
       else if (pick < 25)
         item.data[15:12] = (pick < 18) ? 4'd0 : 4'(13 + pick % 3);
       item.symbol   = serial % 4;
+      item.serial   = serial;
       item.last     = last && position == first + count - 1;
       item.position = position;
       item.measure  = measure;
@@ -531,6 +579,10 @@ module yice_tb;
     bit    init_now;
     bit    returned;
     bit    released;
+    bit    skipped;
+    bit    debit;
+    int    head;
+    int    held;
     longint gap;
     item     = dec_queue[ch].pop_front();
     init_now = 0;
@@ -555,20 +607,46 @@ module yice_tb;
     if (now_ns() - steps_ns[ch] < RACE_NS)
       fail($sformatf("scenario: channel %0d decision too close to a STEPS write", ch));
 
-    // Pacing within a symbol, whose credit stays until its last
-    if (valid_held[ch] && !after_last[ch] && !init_now && !init_pending[ch] && gap != 2)
+    // Pacing within a symbol, whose credit stays until its last or a debit
+    if (valid_held[ch] && !after_last[ch] && !init_now && !init_pending[ch] && !debit_stall[ch] && gap != 2)
       fail($sformatf("channel %0d decision accepted %0d cycles after the previous one of its symbol, cycle %0d", ch, gap, cycle));
+    debit_stall[ch] = 0;
+
+    // Head of another symbol number or serial. A skip before in step is a
+    // lag, and four symbols on it gives d = 0 against another serial.
+    head = model[ch].head();
+    if (head >= 0 && model[ch].symbol[head] != int'(item.symbol))
+      lag_erased[ch]++;
+    if (head >= 0 && model[ch].symbol[head] == int'(item.symbol)) begin
+      held = fill_serial[ch][model[ch].fill[head]];
+      if (held != item.serial) begin
+        foreign_pairs[ch]++;
+        foreign_serial[ch] = held;
+        if (model[ch].quality[model[ch].fill[head]] != QUALITY_BAD && order_valid(item.data))
+          foreign_valid[ch]++;
+        if (model[ch].in_step)
+          fail($sformatf("channel %0d in step, decision of symbol serial %0d at subcarrier %0d compared with the samples of serial %0d",
+                         ch, item.serial, item.position, held));
+      end
+    end
 
-    returned = model[ch].accept(item.data, item.symbol, item.last, cycle, init_now, released);
+    returned = model[ch].accept(item.data, int'(item.symbol), item.last, cycle, init_now, 0, released, skipped, debit);
     if (item.last)
       credit_bound[ch]--;
     if (returned)
       credit_bound[ch]++;
-    if (released) begin
+    if (debit)
+      debit_due[ch].push_back(cycle + longint'(DEBIT_DELAY));
+    if (skipped)
+      $display("%0t ps: channel %0d skip at cycle %0d, decision of symbol %0d (serial %0d) at subcarrier %0d%s",
+               $time, ch, cycle, item.symbol, item.serial, item.position, item.last ? ", a decN_last" : "");
+    if (released || skipped) begin
       if (now_ns() - drop_ns[ch] < RACE_NS)
         fail($sformatf("scenario: channel %0d buffer release too close to a dropped beat 0", ch));
       release_ns[ch] = now_ns();
     end
+    taken_item[ch]  = item;
+    taken_cycle[ch] = cycle;
 
     // Resumption after a last, where the next symbol's credit was waiting
     if (after_last[ch] && resume_check[ch] && valid_held[ch]) begin
@@ -583,7 +661,8 @@ module yice_tb;
 
     // Framing
     if (item.last) begin
-      resume_check[ch] = !returned && credit_bound[ch] > 0 && now_ns() - credit_ns[ch] > RACE_NS;
+      resume_check[ch] = !returned && credit_bound[ch] > 0 && now_ns() - credit_ns[ch] > RACE_NS &&
+                         debit_due[ch].size() == 0;
       resume_early[ch] = port_count[ch] != SUBCARRIERS - 1;
       if (resume_early[ch]) begin
         holdoff_end[ch] = cycle + HOLDOFF;
@@ -676,6 +755,12 @@ module yice_tb;
     cycle++;
     for (int ch = 0; ch < NCH && test_mode === 1'b0; ch++) begin
       bit taken;
+      while (debit_due[ch].size() > 0 && debit_due[ch][0] <= cycle) begin
+        void'(debit_due[ch].pop_front());
+        credit_bound[ch]--;
+        if (credit_bound[ch] <= 0)
+          debit_stall[ch] = 1;
+      end
       check_port(ch);
       taken = dec_valid[ch] === 1'b1 && dec_ready[ch] === 1'b1;
       if (taken)
@@ -920,6 +1005,12 @@ module yice_tb;
     for (int ch = 0; ch < NCH; ch++)
       $display("channel %0d: %0d accepted, %0d outputs, %0d erasures, %0d early lasts (gap %0d), %0d dropped symbols",
                ch, accepts[ch], outputs[ch], erasures[ch], early_lasts[ch], early_gap[ch], model[ch].dropped);
+    for (int ch = 0; ch < NCH; ch++) begin
+      model[ch].close_run();
+      foreach (model[ch].lost_runs[r])
+        $display("channel %0d: %0d decisions erased by pairing around %0d skip%s",
+                 ch, model[ch].lost_runs[r], model[ch].lost_skips[r], model[ch].lost_skips[r] == 1 ? "" : "s");
+    end
     if (latency_max > 0)
       $display("largest latency %0d cycles", latency_max);
     if (test == "workload") begin
@@ -1342,6 +1433,263 @@ module yice_tb;
     finish_run();
   endtask
 
+  // ==========================================================================
+  // Skips and lags
+  // ==========================================================================
+
+  // Symbols 0 and 1 held on channel 0 and symbol 0 decoded, which puts the
+  // partition in step. The decoder waits with later decisions queued.
+  task automatic hold_after_first(int later);
+    stream_one(0, 0, 0);
+    stream_one(0, 1, 0);
+    wait_stream(20000.0);
+    wait_queue(0, later, 30000.0);
+    core_cycles(400);
+  endtask
+
+  // Skips and runs of decisions erased by pairing on channel 0
+  function automatic void expect_skips(int skips, int runs, int least [$], int most [$]);
+    if (model[0].skips != skips || model[0].lost_runs.size() != runs)
+      fail($sformatf("channel 0: %0d skips in %0d runs of erasures, %0d in %0d expected",
+                     model[0].skips, model[0].lost_runs.size(), skips, runs));
+    else
+      foreach (least[r])
+        if (model[0].lost_runs[r] < least[r] || model[0].lost_runs[r] > most[r])
+          fail($sformatf("channel 0: skip run %0d erased %0d decisions, %0d to %0d expected",
+                         r, model[0].lost_runs[r], least[r], most[r]));
+  endfunction
+
+  // Skip of symbol 1 at a symbol boundary while symbol 2 is still filling.
+  // Decisions accepted before the debit are erased, the rest wait for symbol 2.
+  task automatic run_skip_fill();
+    decode_symbol(0, 0, 1, 0);
+    decode_symbol(0, 2, 1, 0);
+    pause_at[0] = SUBCARRIERS;
+    hold_after_first(SUBCARRIERS);
+    stream_one(0, 2, 0);
+    while (fft_queue.size() > BEATS - 200)
+      @(posedge clk_fft);
+    pause_at[0] = -1;
+    wait_decoded(4'h1, 40000.0);
+    model[0].close_run();
+    expect_skips(1, 1, '{4}, '{4});
+  endtask
+
+  // Skip of symbol 1 at a symbol boundary with symbol 2 full. Only the first
+  // decision of symbol 2 is lost, and symbol 3 then fills the skipped buffer.
+  task automatic run_skip_full();
+    decode_symbol(0, 0, 1, 0);
+    decode_symbol(0, 2, 1, 0);
+    decode_symbol(0, 3, 1, 0);
+    pause_at[0] = 2 * SUBCARRIERS;
+    hold_after_first(2 * SUBCARRIERS);
+    stream_one(0, 2, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = -1;
+    wait_queue(0, 2 * SUBCARRIERS - 100, 20000.0);
+    core_cycles(400);
+    stream_one(0, 3, 0);
+    wait_decoded(4'h1, 40000.0);
+    model[0].close_run();
+    expect_skips(1, 1, '{1}, '{1});
+    if (erasures[0] > 100)
+      fail($sformatf("channel 0: %0d erasures, the first decision of symbol 2 and the random orders expected", erasures[0]));
+  endtask
+
+  // The decoder leaves symbol 1 at subcarrier 1,000 for subcarrier 0 of symbol 2,
+  // which is erased. Its decN_last skips 1, and symbol 3's first decision skips 2.
+  task automatic run_skip_mid();
+    decode_symbol(0, 0, 1, 0);
+    decode(0, 1, 0, 1000, 0, 0);
+    decode_symbol(0, 2, 1, 0);
+    decode_symbol(0, 3, 1, 0);
+    pause_at[0] = 2 * SUBCARRIERS + 1000;
+    hold_after_first(2 * SUBCARRIERS + 1000);
+    stream_one(0, 2, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = -1;
+    wait_queue(0, SUBCARRIERS, 40000.0);
+    core_cycles(400);
+    stream_one(0, 3, 0);
+    wait_decoded(4'h1, 40000.0);
+    model[0].close_run();
+    expect_skips(2, 1, '{SUBCARRIERS + 4}, '{SUBCARRIERS + 4});
+    if (early_lasts[0] != 1)
+      fail($sformatf("channel 0: %0d early lasts, 1 expected from the decN_last of symbol 2", early_lasts[0]));
+  endtask
+
+  // Two skips in a row: symbol 1 with symbol 2 full, then symbol 3 before
+  // symbol 4 has begun, with no pause of the decoder between them
+  task automatic run_skip_twice();
+    decode_symbol(0, 0, 1, 0);
+    decode_symbol(0, 2, 1, 0);
+    decode_symbol(0, 4, 1, 0);
+    pause_at[0] = 2 * SUBCARRIERS;
+    hold_after_first(2 * SUBCARRIERS);
+    stream_one(0, 2, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = -1;
+    wait_queue(0, 2 * SUBCARRIERS - 100, 20000.0);
+    core_cycles(400);
+    stream_one(0, 3, 0);
+    wait_queue(0, SUBCARRIERS, 30000.0);
+    core_cycles(400);
+    stream_one(0, 4, 0);
+    wait_decoded(4'h1, 40000.0);
+    model[0].close_run();
+    expect_skips(2, 2, '{1, 4}, '{1, 4});
+  endtask
+
+  // A skip in step, then a core reset. The decoder resumes three symbols behind
+  // the new head, which is d = 3 again but a lag until symbol 6 pairs with its own.
+  task automatic run_skip_reset();
+    for (int serial = 0; serial < 8; serial++)
+      if (serial != 1)
+        decode_symbol(0, serial, 1, 0);
+    pause_at[0] = 6 * SUBCARRIERS;
+    hold_after_first(6 * SUBCARRIERS);
+    stream_one(0, 2, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = 5 * SUBCARRIERS;
+    wait_queue(0, 5 * SUBCARRIERS, 20000.0);
+    core_cycles(400);
+    if (model[0].skips != 1 || !model[0].in_step)
+      fail("scenario: channel 0 not in step after one skip before the reset");
+
+    #0.3;
+    rst_n = 1'b0;
+    reset_core_model();
+    #50;
+    rst_n = 1'b1;
+    quiet_from(now_ns(), now_ns());
+    release_sequence("rst_n", now_ns());
+    check_cleared("rst_n");
+    core_cycles(400);
+    stream_one(0, 6, 0);
+    stream_one(0, 7, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = -1;
+    wait_decoded(4'h1, 60000.0);
+    if (model[0].skips != 1)
+      fail($sformatf("channel 0: %0d skips, the one before the reset expected", model[0].skips));
+    if (erasures[0] < 3 * SUBCARRIERS)
+      fail($sformatf("channel 0: %0d erasures, symbols 3 to 5 not all erased after the reset", erasures[0]));
+  endtask
+
+  // Lag of three after a loss of lock: decoder on symbol 1 with 2 full, 3 dropped
+  // at beat 0, lock lost during 3, and 4 the first symbol held after it
+  task automatic run_lag_three();
+    real loss_ns;
+    for (int serial = 0; serial < 5; serial++)
+      decode_symbol(0, serial, 1, 0);
+    pause_at[0] = 4 * SUBCARRIERS;
+    hold_after_first(4 * SUBCARRIERS);
+    stream_one(0, 2, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = 3 * SUBCARRIERS + 1048;
+    wait_queue(0, 3 * SUBCARRIERS + 1048, 20000.0);
+    core_cycles(200);
+
+    stream_one(0, 3, 0);
+    while (fft_queue.size() > BEATS / 2)
+      @(posedge clk_fft);
+    if (model[0].dropped != 1)
+      fail("scenario: channel 0 symbol 3 was not dropped at beat 0");
+    loss_ns = now_ns();
+    yice_pll_ctl::drop_lock = 1'b1;
+    lock_dropped = 1;
+    quiet_from(loss_ns + LOSS_LIMIT * period_ns, loss_ns + (LOSS_LIMIT + 0.75) * period_ns);
+    lock_dropped = 0;
+    reset_core_model();
+    repeat (5) @(posedge clk_ref);
+    yice_pll_ctl::drop_lock = 1'b0;
+    release_sequence("loss of lock", loss_ns);
+    check_cleared("loss of lock");
+
+    wait_stream(30000.0);
+    core_cycles(400);
+    stream_one(0, 4, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = -1;
+    wait_decoded(4'h1, 60000.0);
+    if (early_lasts[0] != 1)
+      fail($sformatf("channel 0: %0d early lasts after the loss of lock, 1 expected", early_lasts[0]));
+    if (model[0].skips != 0)
+      fail($sformatf("channel 0: %0d skips, a lag of three expected", model[0].skips));
+    if (erasures[0] < 1048 + 2 * SUBCARRIERS)
+      fail($sformatf("channel 0: %0d erasures, symbols 1 to 3 not all erased after the loss of lock", erasures[0]));
+  endtask
+
+  // Core reset with the decoder in symbol 1, which then skips symbol 2. Not in
+  // step, so 3 to 5 are erased as a lag and 6 pairs with the samples of 2.
+  task automatic run_skip_unseen();
+    for (int serial = 0; serial < 7; serial++)
+      if (serial != 2)
+        decode_symbol(0, serial, 1, 0);
+    pause_at[0] = 5 * SUBCARRIERS;
+    hold_after_first(5 * SUBCARRIERS);
+    pause_at[0] = 4 * SUBCARRIERS + 1048;
+    wait_queue(0, 4 * SUBCARRIERS + 1048, 20000.0);
+    core_cycles(200);
+    if (model[0].skips != 0 || !model[0].in_step || lag_erased[0] != 0)
+      fail("scenario: channel 0 not in step on its own symbols before the reset");
+
+    #0.3;
+    rst_n = 1'b0;
+    reset_core_model();
+    #50;
+    rst_n = 1'b1;
+    quiet_from(now_ns(), now_ns());
+    release_sequence("rst_n", now_ns());
+    check_cleared("rst_n");
+    core_cycles(400);
+    stream_one(0, 2, 0);
+    stream_one(0, 3, 0);
+    wait_stream(20000.0);
+    core_cycles(400);
+    pause_at[0] = -1;
+    wait_decoded(4'h1, 90000.0);
+
+    $display("channel 0: %0d decisions erased against a head of another symbol number, then %0d compared at d = 0 with the samples of serial %0d (%0d valid), %0d skips",
+             lag_erased[0], foreign_pairs[0], foreign_serial[0], foreign_valid[0], model[0].skips);
+    if (model[0].skips != 0)
+      fail($sformatf("channel 0: %0d skips, the skip of symbol 2 must not be seen before in step", model[0].skips));
+    if (lag_erased[0] != 1048 + 3 * SUBCARRIERS)
+      fail($sformatf("channel 0: %0d decisions erased as a lag, %0d expected (rest of 1, all of 3 to 5)",
+                     lag_erased[0], 1048 + 3 * SUBCARRIERS));
+    if (foreign_pairs[0] != SUBCARRIERS || foreign_serial[0] != 2)
+      fail($sformatf("channel 0: %0d decisions compared with the samples of serial %0d, symbol 6 with those of 2 expected",
+                     foreign_pairs[0], foreign_serial[0]));
+    if (!model[0].in_step || early_lasts[0] != 1)
+      fail($sformatf("channel 0: in step %0d and %0d early lasts, the decN_last of 6 in step and 1 early last expected",
+                     model[0].in_step, early_lasts[0]));
+  endtask
+
+  // HINIT = -2 and an estimate that saturates at HI = HQ = -2, so that the
+  // last passes read abs(H)^2 = 2^23, the top of its range
+  task automatic run_hinit_min();
+    configure(0, 0, REG_STEPS, 16'h000F);
+    configure(0, 0, REG_HINIT, 16'h8000);
+    configure(0, 0, REG_CTRL, 16'h0001);
+    wait_stream(2000.0);
+    core_cycles(400);
+    make_corner(0, 0);
+    decode_symbol(0, 0, 16, 0);
+    stream_one(0, 0, 0);
+    wait_decoded(4'h1, 90000.0);
+    $display("channel 0: %0d valid decisions read abs(H)^2 = 2^%0d", model[0].exponents[2 * P - 1], 2 * P - 1);
+    if (model[0].exponents[2 * P - 1] < SUBCARRIERS)
+      fail($sformatf("scenario: channel 0 read abs(H)^2 = 2^%0d in %0d decisions, one pass needed",
+                     2 * P - 1, model[0].exponents[2 * P - 1]));
+  endtask
+
   initial begin
     errors          = 0;
     cycle           = 0;
@@ -1385,6 +1733,12 @@ module yice_tb;
         made[ch][slot] = 0;
       accepts[ch]        = 0;
       outputs[ch]        = 0;
+      debit_stall[ch]    = 0;
+      lag_erased[ch]     = 0;
+      foreign_pairs[ch]  = 0;
+      foreign_valid[ch]  = 0;
+      foreign_serial[ch] = -1;
+      taken_cycle[ch]    = -1;
       joint_words[ch]    = 0;
       erasures[ch]       = 0;
       early_lasts[ch]    = 0;
@@ -1415,19 +1769,27 @@ module yice_tb;
 
     start_up();
     case (test)
-      "workload":   run_workload();
-      "idle":       run_idle();
-      "reset_core": run_reset_core();
-      "reset_fft":  run_reset_fft();
-      "lock_loss":  run_lock_loss();
-      "init":       run_init();
-      "early_last": run_early_last();
-      "drop":       run_drop();
-      "gate":       run_gate();
-      "gain":       run_gain();
-      "correlated": run_correlated();
-      "restart":    run_restart();
-      default:      fail($sformatf("unknown test %s", test));
+      "workload":    run_workload();
+      "idle":        run_idle();
+      "reset_core":  run_reset_core();
+      "reset_fft":   run_reset_fft();
+      "lock_loss":   run_lock_loss();
+      "init":        run_init();
+      "early_last":  run_early_last();
+      "drop":        run_drop();
+      "gate":        run_gate();
+      "gain":        run_gain();
+      "correlated":  run_correlated();
+      "restart":     run_restart();
+      "skip_fill":   run_skip_fill();
+      "skip_full":   run_skip_full();
+      "skip_mid":    run_skip_mid();
+      "skip_twice":  run_skip_twice();
+      "skip_reset":  run_skip_reset();
+      "lag_three":   run_lag_three();
+      "hinit_min":   run_hinit_min();
+      "skip_unseen": run_skip_unseen();
+      default:       fail($sformatf("unknown test %s", test));
     endcase
     core_cycles(60);
     finish_run();
diff --git a/tests/chan_probe.sv b/tests/chan_probe.sv
new file mode 100644
index 0000000..30cb632
--- /dev/null
+++ b/tests/chan_probe.sv
@@ -0,0 +1,360 @@
+// ============================================================================
+// chan_probe.sv  --  sample pairing and credit count inside the partitions
+// ============================================================================
+// A second top beside yice_tb, which it watches through hierarchical names.
+// It samples at the falling core edge, when every register holds the value
+// that the rising edge before it gave.
+module chan_probe;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import yice_pkg::*;
+  import yice_ref::*;
+
+  localparam int NCH       = 4;
+  localparam int SLOTS     = 8;
+  localparam int READ_EDGE = 2;
+  localparam int REPORTS   = 4;
+
+  // ==========================================================================
+  // Views of the design
+  // ==========================================================================
+
+  typedef struct {
+    bit           valid;
+    logic [15:0]  data;
+    logic [1:0]   symbol;
+    int           serial;
+    bit           last;
+    int           position;
+    bit           in_step;
+  } spine_t;
+
+  typedef struct {
+    bit           reset;
+    logic [2:0]   credits;
+    bit           smp_valid;
+    logic [9:0]   smp_index;
+    logic [1:0]   smp_sym;
+    bit           dec_valid;
+    logic [1:0]   dec_sym;
+    bit           dec_last;
+    bit           update;
+    logic [1:0]   entry;
+    logic [127:0] word;
+  } view_t;
+
+  // Partition input registers, the pairing in stage 0 and the sample word of
+  // stage 2
+`define CHAN_VIEW(n) \
+      n: begin \
+        v.reset     = yice_tb.dut.chan_rst_n[n] !== 1'b1 || yice_tb.dut.north_rst_n !== 1'b1; \
+        v.credits   = yice_tb.dut.g_spine[n].u_port.credits; \
+        v.smp_valid = yice_tb.dut.u_chan``n.smp_valid_r === 1'b1; \
+        v.smp_index = yice_tb.dut.u_chan``n.smp_index_r; \
+        v.smp_sym   = yice_tb.dut.u_chan``n.smp_sym_r; \
+        v.dec_valid = yice_tb.dut.u_chan``n.dec_valid_r === 1'b1; \
+        v.dec_sym   = yice_tb.dut.u_chan``n.dec_sym_r; \
+        v.dec_last  = yice_tb.dut.u_chan``n.dec_last_r === 1'b1; \
+        v.update    = yice_tb.dut.u_chan``n.u_seq.update === 1'b1; \
+        v.entry     = yice_tb.dut.u_chan``n.u_symbuf.entry_s2; \
+        v.word      = yice_tb.dut.u_chan``n.u_symbuf.word_s2; \
+      end
+
+  function automatic view_t look(int ch);
+    view_t v;
+    v = '{default: 0};
+    case (ch)
+      `CHAN_VIEW(0)
+      `CHAN_VIEW(1)
+      `CHAN_VIEW(2)
+      `CHAN_VIEW(3)
+      default: ;
+    endcase
+    return v;
+  endfunction
+
+`undef CHAN_VIEW
+
+  longint leaf_edges [NCH] = '{default: 0};
+
+  always @(posedge yice_tb.dut.u_chan0.clk) leaf_edges[0]++;
+  always @(posedge yice_tb.dut.u_chan1.clk) leaf_edges[1]++;
+  always @(posedge yice_tb.dut.u_chan2.clk) leaf_edges[2]++;
+  always @(posedge yice_tb.dut.u_chan3.clk) leaf_edges[3]++;
+
+  // ==========================================================================
+  // Failures
+  // ==========================================================================
+
+  typedef enum int {
+    FAULT_SAMPLE = 0,
+    FAULT_PAIR   = 1,
+    FAULT_CREDIT = 2,
+    FAULT_PATH   = 3
+  } fault_t;
+
+  int errors        = 0;
+  int faults [4]    = '{default: 0};
+  int pairs_checked = 0;
+  int credit_checks = 0;
+  int unseen_pairs  = 0;
+
+  // Every fault counts, and the first few of each kind are printed
+  function automatic void fail(fault_t kind, string message);
+    errors++;
+    faults[kind]++;
+    if (faults[kind] <= REPORTS)
+      $error("CHAN PROBE %0t ps: %s", $time, message);
+  endfunction
+
+  // ==========================================================================
+  // Channel state after the last core edge
+  // ==========================================================================
+
+  // Buffers of the specification, fed with the beats at the partition's input
+  // register and the decisions accepted at the port
+  chan_model shadow     [NCH];
+
+  // Decisions from the port register to the partition's input register
+  spine_t    port_reg   [NCH];
+  spine_t    dec_mid    [NCH];
+  spine_t    dec_end    [NCH];
+  spine_t    stage0     [NCH];
+
+  // Credits queued in the partition, its credit and debit registers, and the
+  // two stations on the way up
+  int        queued     [NCH];
+  bit        credit_out [NCH][3];
+  bit        debit_out  [NCH][3];
+
+  view_t     seen_view  [NCH];
+  longint    leaf_seen  [NCH];
+
+  // Sample words due two partition edges after a pairing
+  spine_t    read_item  [NCH][$];
+  longint    read_edge  [NCH][$];
+
+  function automatic void clear(int ch);
+    spine_t none;
+    none         = '{default: 0};
+    shadow[ch].reset();
+    port_reg[ch] = none;
+    dec_mid[ch]  = none;
+    dec_end[ch]  = none;
+    stage0[ch]   = none;
+    queued[ch]   = 0;
+    for (int s = 0; s < 3; s++) begin
+      credit_out[ch][s] = 0;
+      debit_out[ch][s]  = 0;
+    end
+    read_item[ch].delete();
+    read_edge[ch].delete();
+  endfunction
+
+  // ==========================================================================
+  // One partition edge: stage 0 as it stood before the edge
+  // ==========================================================================
+
+  function automatic void partition_edge(int ch, view_t v);
+    spine_t    d;
+    decision_t paired;
+    bit        returned;
+    bit        released;
+    bit        skipped;
+    bit        debit;
+    bit        opened;
+    bit        lost;
+    int        credits;
+    int        total;
+    d        = stage0[ch];
+    returned = 0;
+    skipped  = 0;
+    debit    = 0;
+    credits  = 0;
+
+    // Decision, whose skip waits for the beat of the same cycle
+    if (d.valid) begin
+      returned = shadow[ch].accept(d.data, int'(d.symbol), d.last, 0, 0, 1, released, skipped, debit);
+      paired   = shadow[ch].pending.pop_back();
+      shadow[ch].pending.delete();
+      if (v.update != (paired.pairing == PAIR_VALID))
+        fail(FAULT_PAIR, $sformatf("channel %0d decision of symbol serial %0d at subcarrier %0d (partition's %0d): the partition %s it, the specification %s",
+                       ch, d.serial, d.position, paired.subcarrier, v.update ? "pairs" : "erases",
+                       paired.pairing == PAIR_VALID ? "pairs it" : "erases it"));
+    end
+    if (v.smp_valid)
+      credits += shadow[ch].beat(int'(v.smp_index), int'(v.smp_sym), 64'd0, opened, lost);
+    if (skipped)
+      shadow[ch].release_skipped();
+    credits += int'(returned);
+
+    // One credit a cycle, then two stations
+    total                = queued[ch] + credits;
+    credit_out[ch][2]    = credit_out[ch][1];
+    credit_out[ch][1]    = credit_out[ch][0];
+    credit_out[ch][0]    = total > 0;
+    queued[ch]           = (total > 0) ? total - 1 : 0;
+    debit_out[ch][2]     = debit_out[ch][1];
+    debit_out[ch][1]     = debit_out[ch][0];
+    debit_out[ch][0]     = debit;
+
+    // Decision registers on the partition's clock
+    stage0[ch]  = dec_end[ch];
+    dec_end[ch] = dec_mid[ch];
+    dec_mid[ch] = port_reg[ch];
+  endfunction
+
+  // ==========================================================================
+  // Sample word of a paired decision
+  // ==========================================================================
+
+  function automatic logic [127:0] sent_word(int ch, int serial, int group);
+    logic [127:0] word;
+    for (int e = 0; e < 4; e++)
+      word[32 * e +: 32] = yice_tb.tx_sample[ch][serial % SLOTS][4 * group + e];
+    return word;
+  endfunction
+
+  function automatic void check_read(int ch, spine_t d, view_t v);
+    logic [127:0] expected;
+    string        found;
+    pairs_checked++;
+    expected = sent_word(ch, d.serial, d.position / 4);
+    if (v.word === expected && v.entry == 2'(d.position))
+      return;
+    found = "no samples sent on the channel at these subcarriers";
+    for (int slot = 0; slot < SLOTS; slot++)
+      if (yice_tb.made[ch][slot] && v.word === sent_word(ch, slot, d.position / 4)) begin
+        found = $sformatf("the samples of symbol serial %0d (modulo %0d) at these subcarriers", slot, SLOTS);
+
+        // A skip before in step is a lag, and four symbols on the decoder
+        // pairs with the samples of the skipped symbol. This run expects it.
+        if (yice_tb.test == "skip_unseen" && !d.in_step && v.entry == 2'(d.position) &&
+            slot % 4 == int'(d.symbol) && slot != d.serial % SLOTS) begin
+          unseen_pairs++;
+          return;
+        end
+      end
+    fail(FAULT_SAMPLE, $sformatf("channel %0d decision of symbol serial %0d at subcarrier %0d paired with sample word %h entry %0d, which holds %s; expected %h entry %0d",
+                     ch, d.serial, d.position, v.word, v.entry, found, expected, d.position % 4));
+  endfunction
+
+  // ==========================================================================
+  // Credit count
+  // ==========================================================================
+
+  // At every core edge out of reset the port's count is exact:
+  //   credits = F - L - C + D
+  // F  full buffers of the specification's model
+  // L  decN_last accepted at the port and not yet acted on, in the port
+  //    register, the two stations or the partition's input register
+  // C  credits not yet counted, queued in the partition, in its credit
+  //    register or in the two stations
+  // D  debits not yet counted, in the partition's debit register or in the
+  //    two stations
+  // A buffer counts in F from the edge that fills it, and its credit in C
+  // until the port adds it. A decN_last counts in L from the edge that
+  // accepts it to the edge that releases its buffer or returns its credit
+  // into C. A skipping decN_last does the latter and also puts its debit in
+  // D. A skip leaves F at its edge and its debit stays in D until the port
+  // subtracts it. The stations and the queue move on the partition's
+  // clock alone, so a gate that closed with a credit on its way would break
+  // the equality, which the top must never allow.
+  function automatic void check_credits(int ch, view_t v);
+    int full;
+    int lasts;
+    int credits;
+    int debits;
+    int expected;
+    int count;
+    full    = shadow[ch].full_buffers();
+    lasts   = int'(port_reg[ch].valid && port_reg[ch].last) + int'(dec_mid[ch].valid && dec_mid[ch].last) +
+              int'(dec_end[ch].valid && dec_end[ch].last) + int'(stage0[ch].valid && stage0[ch].last);
+    credits = queued[ch] + int'(credit_out[ch][0]) + int'(credit_out[ch][1]) + int'(credit_out[ch][2]);
+    debits  = int'(debit_out[ch][0]) + int'(debit_out[ch][1]) + int'(debit_out[ch][2]);
+    expected = full - lasts - credits + debits;
+    count    = int'($signed(v.credits));
+    credit_checks++;
+    if (count != expected || $isunknown(v.credits))
+      fail(FAULT_CREDIT, $sformatf("channel %0d credit count %0d, expected %0d: %0d full buffers, %0d decN_last before the partition, %0d credits and %0d debits on their way",
+                     ch, count, expected, full, lasts, credits, debits));
+  endfunction
+
+  // ==========================================================================
+  // Core edges
+  // ==========================================================================
+
+  initial begin
+    for (int ch = 0; ch < NCH; ch++) begin
+      shadow[ch]    = new();
+      leaf_seen[ch] = 0;
+      seen_view[ch]    = '{default: 0};
+      seen_view[ch].reset = 1;
+      clear(ch);
+    end
+  end
+
+  always @(negedge yice_tb.clk_core_out) begin
+    for (int ch = 0; ch < NCH; ch++) begin
+      view_t  v;
+      spine_t taken;
+      bit     leaf;
+      v    = look(ch);
+      leaf = leaf_edges[ch] != leaf_seen[ch];
+      leaf_seen[ch] = leaf_edges[ch];
+
+      // Resets of the partition and the port fall and rise together, at
+      // once or at an edge, so the probe restarts while either is seen low
+      if (!yice_tb.checking || yice_tb.test_mode !== 1'b0 || v.reset || seen_view[ch].reset) begin
+        clear(ch);
+        seen_view[ch] = v;
+        continue;
+      end
+
+      if (leaf) begin
+        partition_edge(ch, seen_view[ch]);
+        while (read_edge[ch].size() > 0 && read_edge[ch][0] <= leaf_edges[ch]) begin
+          void'(read_edge[ch].pop_front());
+          check_read(ch, read_item[ch].pop_front(), v);
+        end
+      end
+
+      taken = '{default: 0};
+      if (yice_tb.taken_cycle[ch] == yice_tb.cycle) begin
+        taken.valid    = 1;
+        taken.data     = yice_tb.taken_item[ch].data;
+        taken.symbol   = yice_tb.taken_item[ch].symbol;
+        taken.serial   = yice_tb.taken_item[ch].serial;
+        taken.last     = yice_tb.taken_item[ch].last;
+        taken.position = yice_tb.taken_item[ch].position;
+      end
+      port_reg[ch] = taken;
+
+      // The decision in stage 0 is the one accepted four edges before
+      if ((v.dec_valid != stage0[ch].valid ||
+           (v.dec_valid && (v.dec_sym != stage0[ch].symbol || v.dec_last != stage0[ch].last))))
+        fail(FAULT_PATH, $sformatf("channel %0d decision in the partition's input register (valid %0d, symbol %0d, last %0d) is not the one accepted four edges before (valid %0d, symbol %0d, last %0d)",
+                       ch, v.dec_valid, v.dec_sym, v.dec_last, stage0[ch].valid, stage0[ch].symbol, stage0[ch].last));
+      if (v.dec_valid && v.update) begin
+        spine_t item;
+        item         = stage0[ch];
+        item.in_step = shadow[ch].in_step;
+        read_item[ch].push_back(item);
+        read_edge[ch].push_back(leaf_edges[ch] + longint'(READ_EDGE));
+      end
+
+      check_credits(ch, v);
+      seen_view[ch] = v;
+    end
+  end
+
+  // Summary
+  final begin
+    $display("CHAN PROBE %s test=%s pairs=%0d credit_checks=%0d sample_errors=%0d pairing_errors=%0d credit_errors=%0d path_errors=%0d unseen_skip_pairs=%0d",
+             errors == 0 ? "PASS" : "FAIL", yice_tb.test, pairs_checked, credit_checks,
+             faults[FAULT_SAMPLE], faults[FAULT_PAIR], faults[FAULT_CREDIT], faults[FAULT_PATH], unseen_pairs);
+  end
+
+endmodule
