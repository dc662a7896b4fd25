--- a/sim/fakeram7_64x28.v
+++ b/sim/fakeram7_64x28.v
@@ -20,4 +20,37 @@
     end
   end
 
+  // The clock pin is gated with ce_in, so a rising edge while ce_in is low means that the gate
+  // stayed open. The first edge is not judged, because the gate's latch has not yet seen a low
+  // phase. +sram_ungated turns the check off for scan shift, which opens every gate, and for a
+  // release without the gates.
+  reg ungated;
+  reg seen_low;
+  integer idle_edges;
+
+  initial begin
+    ungated = $test$plusargs("sram_ungated");
+    seen_low = 1'b0;
+    idle_edges = 0;
+  end
+
+  always @(negedge clk) begin
+    seen_low = 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (!ungated && seen_low && clk === 1'b1 && ce_in === 1'b0) begin
+      if (idle_edges == 0) begin
+        $error("%m: clock edge while ce_in is low");
+      end
+      idle_edges = idle_edges + 1;
+    end
+  end
+
+  final begin
+    if (idle_edges != 0) begin
+      $display("%m: %0d clock edges while ce_in was low", idle_edges);
+    end
+  end
+
 endmodule
--- a/sim/fakeram_256x64.v
+++ b/sim/fakeram_256x64.v
@@ -19,4 +19,37 @@
     end
   end
 
+  // The clock pin is gated with ce_in, so a rising edge while ce_in is low means that the gate
+  // stayed open. The first edge is not judged, because the gate's latch has not yet seen a low
+  // phase. +sram_ungated turns the check off for scan shift, which opens every gate, and for a
+  // release without the gates.
+  reg ungated;
+  reg seen_low;
+  integer idle_edges;
+
+  initial begin
+    ungated = $test$plusargs("sram_ungated");
+    seen_low = 1'b0;
+    idle_edges = 0;
+  end
+
+  always @(negedge clk) begin
+    seen_low = 1'b1;
+  end
+
+  always @(posedge clk) begin
+    if (!ungated && seen_low && clk === 1'b1 && ce_in === 1'b0) begin
+      if (idle_edges == 0) begin
+        $error("%m: clock edge while ce_in is low");
+      end
+      idle_edges = idle_edges + 1;
+    end
+  end
+
+  final begin
+    if (idle_edges != 0) begin
+      $display("%m: %0d clock edges while ce_in was low", idle_edges);
+    end
+  end
+
 endmodule
--- a/sim/fakeregfile_128x64.v
+++ b/sim/fakeregfile_128x64.v
@@ -26,4 +26,57 @@
     end
   end
 
+  // Each clock pin is gated with its port's enable, so a rising edge while that enable is low
+  // means that the gate stayed open. The first edge of each pin is not judged, because the gate's
+  // latch has not yet seen a low phase. +sram_ungated turns the check off for scan shift, which
+  // opens every gate, and for a release without the gates.
+  reg ungated;
+  reg wclk_seen_low;
+  reg rclk_seen_low;
+  integer write_idle_edges;
+  integer read_idle_edges;
+
+  initial begin
+    ungated = $test$plusargs("sram_ungated");
+    wclk_seen_low = 1'b0;
+    rclk_seen_low = 1'b0;
+    write_idle_edges = 0;
+    read_idle_edges = 0;
+  end
+
+  always @(negedge wclk) begin
+    wclk_seen_low = 1'b1;
+  end
+
+  always @(negedge rclk) begin
+    rclk_seen_low = 1'b1;
+  end
+
+  always @(posedge wclk) begin
+    if (!ungated && wclk_seen_low && wclk === 1'b1 && wen_in === 1'b0) begin
+      if (write_idle_edges == 0) begin
+        $error("%m: wclk edge while wen_in is low");
+      end
+      write_idle_edges = write_idle_edges + 1;
+    end
+  end
+
+  always @(posedge rclk) begin
+    if (!ungated && rclk_seen_low && rclk === 1'b1 && ren_in === 1'b0) begin
+      if (read_idle_edges == 0) begin
+        $error("%m: rclk edge while ren_in is low");
+      end
+      read_idle_edges = read_idle_edges + 1;
+    end
+  end
+
+  final begin
+    if (write_idle_edges != 0) begin
+      $display("%m: %0d wclk edges while wen_in was low", write_idle_edges);
+    end
+    if (read_idle_edges != 0) begin
+      $display("%m: %0d rclk edges while ren_in was low", read_idle_edges);
+    end
+  end
+
 endmodule
