--- a/tb/penobscot_sqm_tb.sv
+++ b/tb/penobscot_sqm_tb.sv
@@ -164,6 +164,7 @@
   realtime          watchdog_ns;
   int               marks_sent;
   realtime          last_mark;
+  sqm_status_counts status_counts;
 
   // satellites of the signal source, one per context
   int               sat_prn  [N_CONTEXTS];
@@ -257,6 +258,7 @@
     lane_rst_n = 4'b0000;
     flush_packets();
     board.core_reset();
+    status_counts.clear();
     marks_sent = 0;
     #(length);
     core_rst_n = 1'b1;
@@ -270,6 +272,7 @@
     core_rst_n = 1'b0;
     flush_packets();
     board.core_reset();
+    status_counts.clear();
     marks_sent = 0;
     #(length);
     core_rst_n = 1'b1;
@@ -348,6 +351,7 @@
     wait_bridge(50, "bring-up");
     if (period != 256) begin
       reg_write(REG_ALIGN_PERIOD, 32'(period));
+      status_counts.restart();
       released = $realtime;
     end
     wait_lock(released, "bring-up", lock_time);
@@ -586,6 +590,21 @@
     reg_read(REG_LANE_STATUS, value);
   endtask
 
+  // Restart and misalignment counts of LANE_STATUS against the model
+  function automatic void compare_lane_counts(bit [31:0] value, string what);
+    bit [15:0] expected;
+    expected = status_counts.lane_counts();
+    if (value[23:8] != expected)
+      fail($sformatf("%s: LANE_STATUS counts %0d misalignments and %0d restarts, expected %0d and %0d (LANE_STATUS %h)",
+                     what, value[23:16], value[15:8], expected[15:8], expected[7:0], value));
+  endfunction
+
+  task automatic check_lane_counts(string what);
+    bit [31:0] value;
+    reg_read(REG_LANE_STATUS, value);
+    compare_lane_counts(value, what);
+  endtask
+
   // Every register at its reset value
   task automatic check_reset_values(string what);
     bit [31:0] value;
@@ -721,6 +740,44 @@
     last = value;
   endtask
 
+  // Lanes move together, one word later three times and then three words
+  // earlier. A later lane rejoins at the next word 0, while an earlier one
+  // has skipped its alignment word and rejoins a period after that. Move 63
+  // leaves lane 3 in place, so that move 64 brings the count to 255 without
+  // passing it, and move 65 must leave it there.
+  task automatic misalign_burst(int moves);
+    int        steps [4];
+    int        lanes;
+    bit [31:0] value;
+    bit        fell;
+    realtime   moved;
+    realtime   limit;
+
+    steps = '{-1, -1, -1, 3};
+    limit = 4.0 * real'(period_words) * lane_period;
+    for (int move = 0; move < moves; move++) begin
+      lanes = (move == 62) ? 3 : 4;
+      for (int lane = 0; lane < lanes; lane++)
+        stream.offset[lane] += steps[move % 4];
+      moved = $realtime;
+      fell  = 1'b0;
+      forever begin
+        read_lane_status(value);
+        if (value[3:0] != 4'hF)
+          fell = 1'b1;
+        else if (fell && value[4])
+          break;
+        if ($realtime - moved > limit) begin
+          fail($sformatf("misalignment move %0d: lanes did not fall and rejoin within %0.0f ns (LANE_STATUS %h)",
+                         move + 1, limit, value));
+          return;
+        end
+      end
+      status_counts.misalign(lanes);
+      compare_lane_counts(value, $sformatf("misalignment move %0d", move + 1));
+    end
+  endtask
+
   task automatic run_slip();
     int        skew [4];
     int        latest;
@@ -737,6 +794,16 @@
     period_ns    = real'(period_words) * lane_period;
     make_satellites(2);
     stream = new(period_words, source);
+
+    // misalignment count past its top on lanes that share a phase, then
+    // cleared by the core reset alone
+    bring_up(period_words, 6);
+    check_lane_counts("slip: after bring-up");
+    misalign_burst(65);
+    pulse_core_reset(CORE_RESET_NS);
+    wait_bridge(50, "slip: core reset");
+    check_lane_counts("slip: after the core reset");
+
     spread_lanes();
     bring_up(period_words, 6);
     start_all(2, 20);
@@ -759,6 +826,8 @@
                      later_status, earlier_status));
     if (later_status[3:0] != 4'hF)
       fail($sformatf("slip: lane %0d did not rejoin after moving 2 words later (LANE_STATUS %h)", latest, later_status));
+    status_counts.misalign(1);
+    compare_lane_counts(later_status, "slip: lane moved 2 words later");
 
     // latest lane moves 3 words earlier, inside the start margin
     read_lane_status(earlier_status);
@@ -1013,12 +1082,13 @@
         fail($sformatf("stall: context %0d has no packet for the last mark", c));
       missing = marks_sent - board.channel[c].packets;
       total  += missing;
+      status_counts.lose(c, missing);
       reg_read(ctx_reg(c, CTX_STATUS), value);
-      if (value[31:16] != 16'(missing))
-        fail($sformatf("stall: context %0d STATUS counts %0d lost epochs, %0d packets are missing",
-                       c, value[31:16], missing));
+      if (value != status_counts.status(c))
+        fail($sformatf("stall: context %0d STATUS counts %0d lost epochs and %0d discarded intervals, %0d packets are missing",
+                       c, value[31:16], value[15:0], missing));
     end
-    reg_check(REG_LOST_EPOCHS, 32'(total), 32'hFFFFFFFF, "stall: LOST_EPOCHS");
+    reg_check(REG_LOST_EPOCHS, status_counts.lost_epochs, 32'hFFFFFFFF, "stall: LOST_EPOCHS");
     if (total == 0)
       fail("stall: no epoch was lost while res_ready was held low");
     if (board.lost_flags == 0 && total != 0)
@@ -1128,8 +1198,9 @@
     end
     for (int c = 0; c < count; c++) begin
       bit [31:0] value;
+      status_counts.discard(c, phase_writes[c]);
       reg_read(ctx_reg(c, CTX_STATUS), value);
-      if (value[15:0] != 16'(phase_writes[c]))
+      if (value[15:0] != status_counts.discards[c])
         fail($sformatf("drain: context %0d counts %0d discarded intervals after %0d CODE_PHASE writes",
                        c, value[15:0], phase_writes[c]));
       reg_check(ctx_reg(c, CTX_W_CHIPS), 32'(board.channel[c].w_chips), 32'h1F,
@@ -1651,24 +1722,56 @@
     core_cycles(2000);
   endtask
 
+  // Each ALIGN_WORD write restarts the common alignment once. The count is
+  // read from 1, around its top and at the end.
+  task automatic restart_burst(int writes);
+    for (int k = 1; k <= writes; k++) begin
+      reg_write(REG_ALIGN_WORD, 32'hB5);
+      status_counts.restart();
+      if (k == 1 || (k >= 254 && k <= 257) || k == writes)
+        check_lane_counts($sformatf("restart: %0d ALIGN_WORD writes", k));
+    end
+  endtask
+
   // Stop right after a mark, so that the close is usually still pending,
   // then restart once any packet of that close has come.
   task automatic run_restart();
     realtime epoch_start;
     int      restarted [2];
+    int      skew [4];
+    realtime lock_time;
+    realtime released;
 
     period_words = 256;
     make_satellites(N_CONTEXTS);
     stream = new(period_words, source);
-    bring_up(period_words, 12);
+    foreach (skew[lane])
+      skew[lane] = rng.range(0, 12);
+    set_skews(skew);
+    all_resets(200.0);
+    wait_bridge(50, "restart bring-up");
+    check_lane_counts("restart: after reset");
 
-    // marks with no channel running
-    for (int m = 0; m < 70; m++) begin
-      send_mark(1 + m % 2);
-      core_cycles(150);
-    end
+    // marks with no channel running, while the restart count passes its top
+    fork
+      for (int m = 0; m < 70; m++) begin
+        send_mark(1 + m % 2);
+        core_cycles(150);
+      end
+      restart_burst(260);
+    join
     reg_check(REG_MARK_COUNT, 32'(marks_sent), 32'hFFFF, "MARK_COUNT after idle marks");
 
+    // the core reset alone clears the count, which then counts from zero
+    pulse_core_reset(CORE_RESET_NS);
+    wait_bridge(50, "restart: core reset");
+    check_lane_counts("restart: after the core reset");
+    reg_write(REG_ALIGN_WORD, 32'hB5);
+    status_counts.restart();
+    released = $realtime;
+    check_lane_counts("restart: one ALIGN_WORD write after the core reset");
+    wait_lock(released, "restart bring-up", lock_time);
+
     // A small RESULT_SHIFT leaves the L2 discriminators nonzero
     reg_write(REG_RESULT_CTRL, 32'h009A_7303);
     board.result_shift = 3;
@@ -1930,6 +2033,7 @@
     lane_period = 4.0 * core_period;
     rng         = new(seed);
     board       = new();
+    status_counts = new(N_CONTEXTS);
     apb_phase   = real'(rng.range(0, 19000)) / 1000.0;
     // Lanes share one phase unless a run needs them apart, because every
     // separate event time costs a full evaluation of the design.
@@ -1963,7 +2067,7 @@
         run_align();
       end
       "slip": begin
-        watchdog_ns = 0.4e6;
+        watchdog_ns = 0.7e6;
         run_slip();
       end
       "bridge": begin
--- a/tb/sqm_tb_scoreboard.sv
+++ b/tb/sqm_tb_scoreboard.sv
@@ -80,7 +80,7 @@
     longint         interval_first;
     bit             invalid1_now;
     bit             invalid2_now;
-    bit [15:0]      discarded_seen;
+    longint         discarded_seen;
     sqm_tb_write    writes [$];
     sqm_slot_state  slot;
 
@@ -212,7 +212,7 @@
       ch.interval_first     = 0;
       ch.invalid1_now       = 1'b0;
       ch.invalid2_now       = 1'b0;
-      ch.discarded_seen     = '0;
+      ch.discarded_seen     = 0;
       ch.slot               = new();
       ch.bank_known         = 1'b0;
       ch.previous_mark      = mark_time.size();
@@ -326,8 +326,8 @@
       valid2 = band_valid(1, s);
       closed = ch.model.step(l1_i, l1_q, l2_i, l2_q, valid1, valid2);
 
-      if (ch.model.discarded_total != ch.discarded_seen) begin
-        ch.discarded_seen  = ch.model.discarded_total;
+      if (ch.model.discard_events != ch.discarded_seen) begin
+        ch.discarded_seen  = ch.model.discard_events;
         record             = new();
         record.first       = ch.interval_first;
         record.stop        = n;
