--- a/rtl/reorder_manager.sv
+++ b/rtl/reorder_manager.sv
@@ -303,20 +303,22 @@
   logic head_stay;
   logic head_late;
 
-  always_comb begin
-    if (forward_step) begin
-      head_stay = ~stay_step[15];
-      head_late = late_step[15];
-    end
-    else if (forward_time) begin
-      head_stay = ~stay_taken[15];
-      head_late = late_taken[15];
-    end
-    else begin
-      head_stay = ~stay_plain[15];
-      head_late = late_plain[15];
-    end
-  end
+  // ECO patch source: the same choice, written as the release 2.2 flags
+  // with the forwarded time chosen after them, so that synthesis keeps a
+  // net of each release 2.2 flag and of the choice.
+  (* keep *) logic head_stay_before;
+  (* keep *) logic head_late_before;
+  (* keep *) logic head_taken;
+  (* keep *) logic stay_taken_flag;
+  (* keep *) logic late_taken_flag;
+
+  assign head_stay_before = forward_step ? ~stay_step[15] : ~stay_plain[15];
+  assign head_late_before = forward_step ? late_step[15] : late_plain[15];
+  assign head_taken = forward_time & ~forward_step;
+  assign stay_taken_flag = ~stay_taken[15];
+  assign late_taken_flag = late_taken[15];
+  assign head_stay = head_taken ? stay_taken_flag : head_stay_before;
+  assign head_late = head_taken ? late_taken_flag : head_late_before;
 
   // LOCK: offset = pt - S, steps q from lead = offset + TOLERANCE. A negative
   // offset that is not late gives a lead below the first threshold.
