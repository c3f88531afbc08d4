Core resets in each phase of b mod 16 at the end of reset_phase

Sixteen core resets, each 100 ns into a basic frame, cover every b mod 16
that the first period after a reset can have. EGRESS_MISSED and the east
words are compared with the reference model after each.

--- a/tb/roe_analyzer_tb.sv
+++ b/tb/roe_analyzer_tb.sv
@@ -2334,6 +2334,82 @@ module roe_analyzer_tb;
     recover("a core reset across a tod_sync");
   endtask
 
+  // Compare EGRESS_MISSED with the model's count since the last core reset.
+  // Whether a core reset clears the count is left open, so the value read may
+  // be that count alone or that count added to the value read before the reset.
+  task automatic check_missed_after_reset(int frame, realtime offset, bit [31:0] missed_before,
+                                          output bit [31:0] value);
+    longint unsigned low;
+    longint unsigned high;
+    bit [15:0] kept;
+    bit [15:0] cleared;
+
+    // read the count and the model's range
+    read_register(EGRESS_MISSED_ADDRESS, value);
+    model.expected_range(EGRESS_MISSED_ADDRESS, low, high);
+    if (low != high) begin
+      fail($sformatf("EGRESS_MISSED after the core reset in frame %0d: model expects %0d to %0d, not one count",
+                     frame, low, high));
+      return;
+    end
+
+    // compare with the count kept or cleared
+    kept = 16'(missed_before + low);
+    cleared = 16'(low);
+    if (value[15:0] != kept && value[15:0] != cleared) begin
+      if (kept == cleared)
+        fail($sformatf("EGRESS_MISSED is %0d after the core reset %0.0f ns into frame %0d (b mod 16 = %0d), expected %0d",
+                       value[15:0], offset, frame, frame % 16, kept));
+      else
+        fail($sformatf("EGRESS_MISSED is %0d after the core reset %0.0f ns into frame %0d (b mod 16 = %0d), expected %0d or %0d",
+                       value[15:0], offset, frame, frame % 16, kept, cleared));
+    end
+    else note($sformatf("EGRESS_MISSED is %0d after the core reset in frame %0d, expected %0d", value[15:0], frame, kept));
+  endtask
+
+  // Reset the core 100 ns into a basic frame of every b mod 16. The core surely
+  // takes the next period as its first and plays it as filler, and that
+  // period's first word reaches the egress FIFO in time. No period may then be
+  // counted missed, including one with b mod 16 = 0.
+  task automatic core_reset_each_frame();
+    bit [31:0] missed_before;
+    bit [31:0] missed_after;
+    int frame;
+    realtime offset = 100.0;
+
+    // read the count left by the earlier steps
+    note($sformatf("core resets %0.0f ns into basic frames of every b mod 16", offset));
+    read_register(EGRESS_MISSED_ADDRESS, missed_before);
+    note($sformatf("EGRESS_MISSED is %0d before the resets", missed_before[15:0]));
+
+    for (int i = 0; i < 16; i++) begin
+      int residue;
+      residue = (14 + i) % 16;
+
+      // wait for a frame with this b mod 16
+      while ((bench_frame + 1) % 16 != residue) @(period_tick);
+      wait_period_phase(offset);
+      frame = bench_frame;
+      note($sformatf("core reset %0.0f ns into frame %0d (b mod 16 = %0d)", offset, frame, frame % 16));
+
+      // reset for the minimum length
+      assert_core_reset();
+      #(MINIMUM_RESET);
+      release_core_reset();
+
+      // Check strobes and cpri_valid again from the release on. The reset
+      // tasks leave them unchecked for two periods, but the period after this
+      // reset is fixed.
+      east_free_until = $realtime;
+
+      // recover, then compare the count
+      wait_periods(3);
+      recover("a core reset");
+      check_missed_after_reset(frame, offset, missed_before, missed_after);
+      missed_before = missed_after;
+    end
+  endtask
+
   task automatic test_reset_phase();
     realtime phases[6] = '{0.0, 23.0, 71.0, 133.0, 197.0, 251.0};
     start_bench(MINIMUM_RESET);
@@ -2359,6 +2435,7 @@ module roe_analyzer_tb;
       wait_periods(3);
       recover("a cpri reset");
     end
+    core_reset_each_frame();
     audit(0);
   endtask
 
