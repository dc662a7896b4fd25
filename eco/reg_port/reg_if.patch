--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -22,6 +22,8 @@
   logic        req_seen;
   logic        req_rise;
   logic        req_waiting;
+  logic        acked;
+  logic        core_ready;
   logic        take;
   logic        req_level;
   logic        busy;
@@ -47,7 +49,9 @@
   end
 
   assign req_rise = reg_req & ~req_seen;
-  assign take = (req_rise | req_waiting) & ~busy & ~ack_sync & reg_srst_n;
+  // nothing is taken from the first edge that sees the reset's asynchronous level, so a request
+  // never reaches the core on A1 or A2, and a request whose acknowledge was shown is not taken again
+  assign take = (req_rise | req_waiting) & ~busy & ~ack_sync & ~acked & reg_rst_n_sync & reg_srst_n;
 
   // a rise seen while the front end is busy, or while the core still shows its last acknowledge,
   // waits here until it can be taken.
@@ -55,6 +59,19 @@
     req_waiting <= reg_rst_n_sync & (req_rise | req_waiting) & ~take & reg_req;
   end
 
+  // set while reg_ack is high and cleared on the first edge that samples reg_req low. It is kept
+  // through a reset of either side alone, so that a host that still holds reg_req after its
+  // acknowledge is not answered again; both resets together clear it, as at power-up.
+  sync_2ff u_core_sync (
+    .clk (reg_clk),
+    .d   (core_srst_n),
+    .q   (core_ready)
+  );
+
+  always_ff @(posedge reg_clk) begin
+    acked <= reg_req & (core_ready | reg_rst_n_sync) & (acked | reg_ack);
+  end
+
   always_ff @(posedge reg_clk) begin
     if (!reg_srst_n) begin
       req_level <= 1'b0;
@@ -83,8 +100,9 @@
     end
   end
 
-  // the core's read data is stable from before its acknowledge level rises, so the copy taken on
-  // the edge that sees the synchronized acknowledge is clean. Earlier copies are never shown.
+  // the core's read data is stable from before its acknowledge level rises until the request
+  // level falls, across a reset of the core too, so the copy taken on the edge that sees the
+  // synchronized acknowledge is clean. Earlier copies are never shown.
   always_ff @(posedge reg_clk) begin
     if (!reg_srst_n) begin
       rdata_out <= '0;
@@ -146,10 +164,13 @@
 
   assign acc_dropped = acc_stale | (acc_open & ~req_sync);
 
+  // the acknowledge level and the read data follow the request level alone, and the core's reset
+  // leaves them, so that an access that the core finished before that reset is acknowledged once,
+  // with its own data, and is not carried out again. The front end's reset clears them through
+  // the request level, as at power-up. An access that ends on an edge on which the core is in
+  // reset is not acknowledged, and is carried out again once the reset ends.
   always_ff @(posedge core_clk) begin
-    if (!core_srst_n) begin
-      ack_level <= 1'b0;
-    end else if (acc_done & ~acc_dropped) begin
+    if (acc_done & ~acc_dropped & core_srst_n) begin
       ack_level <= 1'b1;
     end else if (!req_sync) begin
       ack_level <= 1'b0;
@@ -157,9 +178,9 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (!core_srst_n) begin
+    if (!req_sync) begin
       rdata_hold <= '0;
-    end else if (acc_done) begin
+    end else if (acc_done & core_srst_n) begin
       rdata_hold <= acc_rdata;
     end
   end
