Egress FIFO read side out of reset: open, waiting at the next first word

After a core reset the east port goes on reading. A read side that left
reset closed on tag 0 dropped a first period with b mod 16 = 0 as it
arrived, and the seek then counted it in EGRESS_MISSED.

--- a/rtl/egress_fifo.sv
+++ b/rtl/egress_fifo.sv
@@ -258,12 +258,15 @@
   assign found_pointer[6] = (found_index >= search_start) ? read_pointer_after[6] : !read_pointer_after[6];
 
   // move the read pointer
+  // The read side leaves reset open, as at the end of a period that was found
+  // and read whole, so that reads stop at the next first word and leave it for
+  // its seek. The east port goes on reading through a core reset.
   logic taken;
 
   always_ff @(posedge read_clk) begin
     if (!read_rst_n) begin
       read_pointer <= '0;
-      open <= 1'b0;
+      open <= 1'b1;
       after_seek <= 1'b0;
       closed_tag <= '0;
       seek_done <= 1'b0;
