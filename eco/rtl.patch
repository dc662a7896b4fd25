--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -40,17 +40,17 @@
 
   // reg_clk side
 
-  // sampled on every edge, reset or not, so a request held high through a reset shows no rising edge.
+  // held low while the front end is in reset, so that a request raised during the reset or held
+  // through it shows a rising edge on the first edge after the reset and is taken there.
   always_ff @(posedge reg_clk) begin
-    req_seen <= reg_req;
+    req_seen <= reg_req & reg_srst_n;
   end
 
   assign req_rise = reg_req & ~req_seen;
   assign take = (req_rise | req_waiting) & ~busy & ~ack_sync & reg_srst_n;
 
-  // a rise in the last cycles of the reset, or while the core still shows its last acknowledge, waits
-  // here. It is cleared only while reg_rst_n itself is asserted, so that a request raised just after
-  // the port's release is still taken, and a rise seen at power-up is forgotten during the reset.
+  // a rise seen while the front end is busy, or while the core still shows its last acknowledge,
+  // waits here until it can be taken.
   always_ff @(posedge reg_clk) begin
     req_waiting <= reg_rst_n_sync & (req_rise | req_waiting) & ~take & reg_req;
   end
