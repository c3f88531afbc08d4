Core registers kept outside the core: cleared by a core reset

EGRESS_MISSED is counted in the cpri domain and INGRESS_DROPS in the mac
domain, and each count was cleared only by its own domain's reset. Both
now clear with the FIFO side reset of their domain, which a core reset
asserts too, so every core register reads 0 after a core reset. No new
crossing is needed, since each of those resets is already synchronized
into the domain that counts.

--- a/rtl/egress_port.sv
+++ b/rtl/egress_port.sv
@@ -4,6 +4,7 @@
 (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         count_rst_n,
 
   input  logic         period_begin,
   input  logic [7:0]   frame,
@@ -90,13 +91,16 @@
   end
 
   // count missed periods in Gray code
+  // The count clears with the egress FIFO's read side, whose reset follows a
+  // core reset as well as the cpri reset, so that EGRESS_MISSED reads 0 after
+  // either, like every other core register.
   logic [15:0] missed_count;
   logic [15:0] missed_next;
 
   assign missed_next = missed_count + 16'd1;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!count_rst_n) begin
       missed_count <= '0;
       missed_gray <= '0;
     end
--- a/rtl/ingress_mac.sv
+++ b/rtl/ingress_mac.sv
@@ -106,13 +106,16 @@
   end
 
   // count frames dropped whole
+  // The count clears with the ingress FIFO's write side, whose reset follows a
+  // core reset as well as the mac reset, so that INGRESS_DROPS reads 0 after
+  // either. Frames dropped while that reset is asserted are not counted.
   logic [15:0] drop_count;
   logic [15:0] drop_next;
 
   assign drop_next = drop_count + 16'd1;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!fifo_rst_n) begin
       drop_count <= '0;
       drop_gray <= '0;
     end
--- a/rtl/roe_analyzer.sv
+++ b/rtl/roe_analyzer.sv
@@ -472,6 +472,7 @@
   egress_port u_egress_port (
     .clk                (cpri_clk_root),
     .rst_n              (cpri_reset_n),
+    .count_rst_n        (cpri_egress_reset_n),
     .period_begin       (cpri_period_begin),
     .frame              (cpri_frame),
     .running            (cpri_running),
