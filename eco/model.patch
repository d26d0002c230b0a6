--- a/model/sqm_model.py
+++ b/model/sqm_model.py
@@ -16,6 +16,45 @@
 
 
 # ----------------------------------------------------------------------------
+# Status counters
+# ----------------------------------------------------------------------------
+def count_up(count, events, width):
+    return min(count + events, (1 << width) - 1)
+
+
+class StatusCounts:
+    def __init__(self, contexts):
+        self.contexts = contexts
+        self.clear()
+
+    def clear(self):
+        self.restarts = 0
+        self.misalignments = 0
+        self.lost_epochs = 0
+        self.discards = [0] * self.contexts
+        self.lost = [0] * self.contexts
+
+    def restart(self, events=1):
+        self.restarts = count_up(self.restarts, events, 8)
+
+    def misalign(self, lanes):
+        self.misalignments = count_up(self.misalignments, lanes, 8)
+
+    def discard(self, ctx, events=1):
+        self.discards[ctx] = count_up(self.discards[ctx], events, 16)
+
+    def lose(self, ctx, events=1):
+        self.lost[ctx] = count_up(self.lost[ctx], events, 16)
+        self.lost_epochs = count_up(self.lost_epochs, events, 32)
+
+    def lane_counts(self):
+        return (self.misalignments << 8) | self.restarts
+
+    def status(self, ctx):
+        return (self.lost[ctx] << 16) | self.discards[ctx]
+
+
+# ----------------------------------------------------------------------------
 # P code generator
 # ----------------------------------------------------------------------------
 X1A_TAPS = (6, 8, 11, 12)
@@ -117,6 +156,7 @@
         self.phase_pending = None
         self.sample_index = 0
         self.discarded_total = 0
+        self.discard_events = 0
         self._clear_partials()
         self.record = None
         self.record_w = 1
@@ -174,7 +214,8 @@
         return code_word, carr1_word, carr2_word
 
     def _discard(self):
-        self.discarded_total = (self.discarded_total + 1) & MASK16
+        self.discarded_total = count_up(self.discarded_total, 1, 16)
+        self.discard_events += 1
         self.epoch_discarded += 1
         self._clear_partials()
 
@@ -482,11 +523,81 @@
 
 
 # ----------------------------------------------------------------------------
-# First chips of a PRN
+# Status counter check
+# ----------------------------------------------------------------------------
+def check_status_counts():
+    failures = []
+
+    def expect(what, got, wanted):
+        if got != wanted:
+            failures.append("%s: 0x%X, expected 0x%X" % (what, got, wanted))
+
+    # from zero
+    counts = StatusCounts(12)
+    expect("LANE_STATUS counts after reset", counts.lane_counts(), 0)
+    counts.restart()
+    counts.misalign(3)
+    expect("one restart, three lanes", counts.lane_counts(), 0x0301)
+
+    # 8-bit counts at the top and past it
+    for _ in range(255):
+        counts.restart()
+    expect("256 restarts", counts.restarts, 0xFF)
+    counts.restart()
+    expect("257 restarts", counts.restarts, 0xFF)
+    for _ in range(63):
+        counts.misalign(4)
+    expect("255 misalignments", counts.misalignments, 0xFF)
+    counts.misalign(4)
+    expect("259 misalignments", counts.lane_counts(), 0xFFFF)
+
+    # 16- and 32-bit counts from a few counts below the top
+    counts.clear()
+    counts.discards[11] = 0xFFFC
+    counts.lost[11] = 0xFFFC
+    counts.lost_epochs = 0xFFFFFFFC
+    for _ in range(5):
+        counts.discard(11)
+    expect("context 11 after 5 discards", counts.status(11), 0xFFFCFFFF)
+    counts.lose(11, 2)
+    counts.lose(0, 3)
+    expect("context 11 after 2 lost", counts.status(11), 0xFFFEFFFF)
+    expect("context 0 after 3 lost", counts.status(0), 0x00030000)
+    expect("LOST_EPOCHS after 5 lost", counts.lost_epochs, 0xFFFFFFFF)
+    counts.lose(11, 4)
+    expect("context 11 after 6 lost", counts.status(11), 0xFFFFFFFF)
+    expect("LOST_EPOCHS after 9 lost", counts.lost_epochs, 0xFFFFFFFF)
+
+    # core reset clears every count
+    counts.clear()
+    expect("LOST_EPOCHS after reset", counts.lost_epochs, 0)
+    expect("context 11 after reset", counts.status(11), 0)
+    counts.lose(11)
+    expect("context 11 lost epoch after reset", counts.status(11), 0x00010000)
+
+    # channel discards hold too, and the events count on
+    channel = Channel(1, 0, 0, 0x33333333, 20, 5, 1)
+    channel.discarded_total = 0xFFFE
+    channel._discard()
+    channel._discard()
+    expect("channel discarded_total", channel.discarded_total, 0xFFFF)
+    expect("channel discard events", channel.discard_events, 2)
+    return failures
+
+
+# ----------------------------------------------------------------------------
+# First chips of a PRN, or the counter check
 # ----------------------------------------------------------------------------
 if __name__ == "__main__":
     import sys
 
+    if len(sys.argv) > 1 and sys.argv[1] == "counters":
+        problems = check_status_counts()
+        for line in problems:
+            print(line)
+        print("status counters: %s" % ("FAIL" if problems else "PASS"))
+        sys.exit(1 if problems else 0)
+
     prn = int(sys.argv[1]) if len(sys.argv) > 1 else 1
     chips = int(sys.argv[2]) if len(sys.argv) > 2 else 64
     generator = PCode(prn)
--- a/model/sqm_model_pkg.sv
+++ b/model/sqm_model_pkg.sv
@@ -57,6 +57,71 @@
   endfunction
 
   // ==========================================================================
+  // Status counters
+  // ==========================================================================
+  // Event counts readable over APB hold at all ones instead of wrapping
+  function automatic bit [31:0] count_up(bit [31:0] count, int unsigned events, int width);
+    longint top;
+    longint total;
+    top   = (longint'(1) << width) - 1;
+    total = longint'({32'b0, count}) + longint'({32'b0, events});
+    return 32'((total > top) ? top : total);
+  endfunction
+
+  // Counts of LANE_STATUS [23:8], LOST_EPOCHS and every context's STATUS.
+  // A new object, or clear(), is the state after core reset. Several events
+  // in one cycle add as one sum, which saturates the same way.
+  class sqm_status_counts;
+    bit [7:0]  restarts;
+    bit [7:0]  misalignments;
+    bit [31:0] lost_epochs;
+    bit [15:0] discards [];
+    bit [15:0] lost [];
+
+    function new(int contexts);
+      discards = new[contexts];
+      lost     = new[contexts];
+      clear();
+    endfunction
+
+    function void clear();
+      restarts      = '0;
+      misalignments = '0;
+      lost_epochs   = '0;
+      foreach (discards[c]) begin
+        discards[c] = '0;
+        lost[c]     = '0;
+      end
+    endfunction
+
+    function void restart(int events = 1);
+      restarts = 8'(count_up(32'(restarts), events, 8));
+    endfunction
+
+    function void misalign(int lanes);
+      misalignments = 8'(count_up(32'(misalignments), lanes, 8));
+    endfunction
+
+    function void discard(int c, int events = 1);
+      discards[c] = 16'(count_up(32'(discards[c]), events, 16));
+    endfunction
+
+    // lost epochs of one context, which also count in LOST_EPOCHS
+    function void lose(int c, int events = 1);
+      lost[c]     = 16'(count_up(32'(lost[c]), events, 16));
+      lost_epochs = count_up(lost_epochs, events, 32);
+    endfunction
+
+    function bit [15:0] lane_counts();
+      return {misalignments, restarts};
+    endfunction
+
+    function bit [31:0] status(int c);
+      return {lost[c], discards[c]};
+    endfunction
+  endclass
+
+  // ==========================================================================
   // P code generator
   // ==========================================================================
   // new(prn)       PRN 1 to 37 after masking to 6 bits, else taken as 1
@@ -163,6 +228,7 @@
   // discarded and counted (discarded_total and the epoch), even when the
   // previous sample completed an interval, so no record is made and step()
   // returns 0. The generator, chip counter and code history run on.
+  // discarded_total holds at 0xFFFF, while discard_events counts on.
   //
   // Epochs:
   //   request_epoch(mark_count)  the epoch closes at the next closing
@@ -199,6 +265,7 @@
     bit [31:0] phase_value;
     longint    slot_index;
     bit [15:0] discarded_total;
+    longint    discard_events;
 
     // interval partials
     int        partial [28];
@@ -252,6 +319,7 @@
       phase_value     = '0;
       slot_index      = 0;
       discarded_total = '0;
+      discard_events  = 0;
       epoch_requested = 1'b0;
       epoch_mark      = '0;
       epoch_lost      = 1'b0;
@@ -326,7 +394,8 @@
     endfunction
 
     function void discard_interval();
-      discarded_total = discarded_total + 16'd1;
+      discarded_total = 16'(count_up(32'(discarded_total), 1, 16));
+      discard_events  = discard_events + 1;
       epoch_discarded = epoch_discarded + 1;
       clear_partials();
     endfunction
