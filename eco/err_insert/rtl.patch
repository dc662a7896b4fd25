--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -56,7 +56,9 @@
   output logic [3:0]       adapt_enable,
   output logic [3:0]       adapt_step,
   input  logic             pass_busy,
-  input  logic [3:0][7:0]  pass_count
+  input  logic [3:0][7:0]  pass_count,
+
+  output logic [3:0]       err_insert
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5458_4645;
@@ -97,8 +99,9 @@
   logic [6:0]  error_clear;
   logic [1:0]  lane;
 
-  // address decode
-  assign is_low = acc_addr[13:4] == 10'h000 && acc_addr[3:0] <= 4'h8;
+  // address decode; ERR_INSERT (0x0009) is a low register, so that neither access sets
+  // ERROR.unmapped
+  assign is_low = acc_addr[13:4] == 10'h000 && acc_addr[3:0] <= 4'h9;
   assign is_lane = acc_addr[13:4] == 10'h001 && !acc_addr[1];
   assign is_tap = acc_addr[13:6] == 8'h10;
   assign is_cap = acc_addr[13:9] == 5'h04;
@@ -336,6 +339,10 @@
     end
   end
 
+  // error insertion: a write to ERR_INSERT names the lanes that invert one symbol, carried out
+  // at once; the register reads 0
+  assign err_insert = (start_write & is_low & acc_addr[3:0] == 4'h9) ? acc_wdata[3:0] : 4'd0;
+
   // sticky errors
   assign error_set[0] = start & is_pat & pat_running;
   assign error_set[1] = start & is_tap & tap_refused;
--- a/rtl/lane_src.sv
+++ b/rtl/lane_src.sv
@@ -13,11 +13,16 @@
   input  logic [63:0]          acc_wdata,
   output logic [63:0]          acc_rdata,
   output logic [LANE_BITS-1:0] lane_word,
-  output logic [1:0]           next_sym0
+  output logic [1:0]           next_sym0,
+  input  logic                 err_insert
 );
 
   localparam int GROUP = 16;
   localparam int GROUPS = LANE_SYMS / GROUP;
+  // the symbol that an error insertion inverts: neither symbol 0, which the corridor takes ahead
+  // of edge 4, nor symbol 95, which seeds the next word's precode carry, and within the first
+  // group, off the group-carry chain
+  localparam int ERR_SYMBOL = 1;
 
   // configuration
   lane_cfg_t  cfg_in;
@@ -277,9 +282,19 @@
 
   assign next_sym0 = lane_next[1:0];
 
+  // error insertion: the pulse register holds its complement, cleared to 1 by the synchronous
+  // reset, and for one cycle after an ERR_INSERT write that names the lane edge 4 inverts both
+  // bits of symbol ERR_SYMBOL (level s becomes 3 - s), after Gray coding and precoding, in a
+  // running lane's word and in an idle word alike
+  logic err_pulse_n;
+
+  always_ff @(posedge core_clk) begin
+    err_pulse_n <= ~(srst_n & err_insert);
+  end
+
   // edge 4
   always_ff @(posedge core_clk) begin
-    lane_word <= lane_next;
+    lane_word <= lane_next ^ (LANE_BITS'({2{~err_pulse_n}}) << (2 * ERR_SYMBOL));
   end
 
 endmodule
--- a/rtl/txffe.sv
+++ b/rtl/txffe.sv
@@ -184,10 +184,12 @@
     .adapt_enable   (adapt_enable),
     .adapt_step     (adapt_step),
     .pass_busy      (pass_busy),
-    .pass_count     (pass_count)
+    .pass_count     (pass_count),
+    .err_insert     (err_insert)
   );
 
   // lane sources
+  logic [3:0]                err_insert;
   logic [3:0][LANE_BITS-1:0] lane_word;
   logic [3:0][1:0]           next_sym0;
 
@@ -205,7 +207,8 @@
     .acc_wdata (pat_acc_wdata),
     .acc_rdata (pat_acc_rdata[0]),
     .lane_word (lane_word[0]),
-    .next_sym0 (next_sym0[0])
+    .next_sym0 (next_sym0[0]),
+    .err_insert (err_insert[0])
   );
 
   lane_src u_lane1 (
@@ -221,7 +224,8 @@
     .acc_wdata (pat_acc_wdata),
     .acc_rdata (pat_acc_rdata[1]),
     .lane_word (lane_word[1]),
-    .next_sym0 (next_sym0[1])
+    .next_sym0 (next_sym0[1]),
+    .err_insert (err_insert[1])
   );
 
   lane_src u_lane2 (
@@ -237,7 +241,8 @@
     .acc_wdata (pat_acc_wdata),
     .acc_rdata (pat_acc_rdata[2]),
     .lane_word (lane_word[2]),
-    .next_sym0 (next_sym0[2])
+    .next_sym0 (next_sym0[2]),
+    .err_insert (err_insert[2])
   );
 
   lane_src u_lane3 (
@@ -253,7 +258,8 @@
     .acc_wdata (pat_acc_wdata),
     .acc_rdata (pat_acc_rdata[3]),
     .lane_word (lane_word[3]),
-    .next_sym0 (next_sym0[3])
+    .next_sym0 (next_sym0[3]),
+    .err_insert (err_insert[3])
   );
 
   // capture
