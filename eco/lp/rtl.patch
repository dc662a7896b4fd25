--- a/rtl/cap_if.sv
+++ b/rtl/cap_if.sv
@@ -3,6 +3,7 @@
   input  logic        core_srst_n,
   input  logic        cap_clk,
   input  logic        cap_srst_n,
+  input  logic        scan_en,
   input  logic        cap_valid,
   input  logic [15:0] cap_data,
 
@@ -142,7 +143,6 @@
     if (!cap_srst_n) begin
       ready <= 1'b0;
       capturing <= 1'b0;
-      count <= '0;
       done <= 1'b0;
     end else if (!arm_seen) begin
       ready <= 1'b1;
@@ -151,9 +151,7 @@
     end else if (ready) begin
       ready <= 1'b0;
       capturing <= 1'b1;
-      count <= '0;
     end else if (write_en) begin
-      count <= count + 10'd1;
       if (count == 10'd1023) begin
         capturing <= 1'b0;
         done <= 1'b1;
@@ -162,31 +160,55 @@
   end
 
   assign write_en = capturing & valid_in & arm_seen;
+
+  // sample count, cleared on reset and on ready
+  logic count_load;
+  logic count_clk;
+
+  assign count_load = !cap_srst_n || (arm_seen && ready) || write_en;
+
+  clock_gate u_count_gate (
+    .clk       (cap_clk),
+    .enable    (count_load),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!cap_srst_n || ready) begin
+      count <= '0;
+    end else begin
+      count <= count + 10'd1;
+    end
+  end
+
   assign write_mask = 64'hffff << {count[1:0], 4'd0};
 
   // sample i goes to bank i[9], row i[8:2], lane i[1:0]
   cap_ram u_bank0 (
-    .wclk  (cap_clk),
-    .wen   (write_en & ~count[9]),
-    .waddr (count[8:2]),
-    .wdata ({4{sample_in}}),
-    .wmask (write_mask),
-    .rclk  (core_clk),
-    .ren   (read_en & ~read_row[7]),
-    .raddr (read_row[6:0]),
-    .rdata (bank0_data)
+    .scan_en (scan_en),
+    .wclk    (cap_clk),
+    .wen     (write_en & ~count[9]),
+    .waddr   (count[8:2]),
+    .wdata   ({4{sample_in}}),
+    .wmask   (write_mask),
+    .rclk    (core_clk),
+    .ren     (read_en & ~read_row[7]),
+    .raddr   (read_row[6:0]),
+    .rdata   (bank0_data)
   );
 
   cap_ram u_bank1 (
-    .wclk  (cap_clk),
-    .wen   (write_en & count[9]),
-    .waddr (count[8:2]),
-    .wdata ({4{sample_in}}),
-    .wmask (write_mask),
-    .rclk  (core_clk),
-    .ren   (read_en & read_row[7]),
-    .raddr (read_row[6:0]),
-    .rdata (bank1_data)
+    .scan_en (scan_en),
+    .wclk    (cap_clk),
+    .wen     (write_en & count[9]),
+    .waddr   (count[8:2]),
+    .wdata   ({4{sample_in}}),
+    .wmask   (write_mask),
+    .rclk    (core_clk),
+    .ren     (read_en & read_row[7]),
+    .raddr   (read_row[6:0]),
+    .rdata   (bank1_data)
   );
 
   // core read, adapter first
--- a/rtl/cap_ram.sv
+++ b/rtl/cap_ram.sv
@@ -1,4 +1,5 @@
 module cap_ram (
+  input  logic        scan_en,
   input  logic        wclk,
   input  logic        wen,
   input  logic [6:0]  waddr,
@@ -10,13 +11,30 @@
   output logic [63:0] rdata
 );
 
+  logic sram_wclk;
+  logic sram_rclk;
+
+  clock_gate u_gate_write (
+    .clk       (wclk),
+    .enable    (wen),
+    .scan_en   (scan_en),
+    .gated_clk (sram_wclk)
+  );
+
+  clock_gate u_gate_read (
+    .clk       (rclk),
+    .enable    (ren),
+    .scan_en   (scan_en),
+    .gated_clk (sram_rclk)
+  );
+
   fakeregfile_128x64 u_sram (
-    .wclk      (wclk),
+    .wclk      (sram_wclk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
     .wmask_in  (wmask),
-    .rclk      (rclk),
+    .rclk      (sram_rclk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata)
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -4,6 +4,7 @@
 (
   input  logic             core_clk,
   input  logic             srst_n,
+  input  logic             scan_en,
 
   input  logic             acc_valid,
   input  logic             acc_we,
@@ -245,30 +246,61 @@
   end
 
   // memory request fields
-  always_ff @(posedge core_clk) begin
-    if (start) begin
-      pat_acc_we <= acc_we;
-      pat_acc_bank <= acc_addr[2:1];
-      pat_acc_row <= acc_addr[10:3];
-      pat_acc_wdata <= {acc_wdata, staging};
-      tap_we <= acc_we;
-      tap_addr <= acc_addr[5:0];
-      tap_wdata <= acc_wdata[27:0];
-      cap_rd_row <= acc_addr[8:1];
-    end
+  logic request_clk;
+
+  clock_gate u_request_gate (
+    .clk       (core_clk),
+    .enable    (start),
+    .scan_en   (scan_en),
+    .gated_clk (request_clk)
+  );
+
+  always_ff @(posedge request_clk) begin
+    pat_acc_we <= acc_we;
+    pat_acc_bank <= acc_addr[2:1];
+    pat_acc_row <= acc_addr[10:3];
+    pat_acc_wdata <= {acc_wdata, staging};
+    tap_we <= acc_we;
+    tap_addr <= acc_addr[5:0];
+    tap_wdata <= acc_wdata[27:0];
+    cap_rd_row <= acc_addr[8:1];
   end
 
   // an even part only fills the staging register, and the odd part writes both halves.
-  always_ff @(posedge core_clk) begin
+  logic staging_load;
+  logic staging_clk;
+
+  assign staging_load = !srst_n || (start_write & is_pat & ~pat_running & ~acc_addr[0]);
+
+  clock_gate u_staging_gate (
+    .clk       (core_clk),
+    .enable    (staging_load),
+    .scan_en   (scan_en),
+    .gated_clk (staging_clk)
+  );
+
+  always_ff @(posedge staging_clk) begin
     if (!srst_n) begin
       staging <= '0;
-    end else if (start_write & is_pat & ~pat_running & ~acc_addr[0]) begin
+    end else begin
       staging <= acc_wdata;
     end
   end
 
   // control registers
-  always_ff @(posedge core_clk) begin
+  logic control_load;
+  logic control_clk;
+
+  assign control_load = !srst_n || (start_write & reg_hit);
+
+  clock_gate u_control_gate (
+    .clk       (core_clk),
+    .enable    (control_load),
+    .scan_en   (scan_en),
+    .gated_clk (control_clk)
+  );
+
+  always_ff @(posedge control_clk) begin
     if (!srst_n) begin
       lane_run <= '0;
       hold <= 1'b0;
@@ -281,7 +313,7 @@
         lane_cfg[l] <= '0;
         lane_seed[l] <= '1;
       end
-    end else if (start_write & is_low) begin
+    end else if (is_low) begin
       case (acc_addr[3:0])
         4'h2: begin
           lane_run <= acc_wdata[3:0];
@@ -301,7 +333,7 @@
         default: begin
         end
       endcase
-    end else if (start_write & is_lane) begin
+    end else begin
       if (acc_addr[0]) begin
         lane_seed[acc_addr[3:2]] <= acc_wdata[30:0];
       end else begin
--- a/rtl/corridor.sv
+++ b/rtl/corridor.sv
@@ -3,6 +3,7 @@
   import ffe_pkg::TBL_W;
 (
   input  logic                            core_clk,
+  input  logic                            scan_en,
   input  logic [3:0][LANE_BITS-1:0]       lane_word_in,
   input  logic [3:0][1:0]                 next_sym0_in,
   input  logic [7:0]                      tbl_we_in,
@@ -35,10 +36,23 @@
   // table bus and reset, same depth as the symbols
   always_ff @(posedge core_clk) begin
     half_tbl_we <= tbl_we_in;
-    tbl_addr <= tbl_addr_in;
-    tbl_wdata <= tbl_wdata_in;
     tbl_commit <= tbl_commit_in;
     core_srst_n <= srst_n_in;
   end
 
+  // the partitions read the entry only with its write, so it is taken only then
+  logic entry_clk;
+
+  clock_gate u_entry_gate (
+    .clk       (core_clk),
+    .enable    (|tbl_we_in),
+    .scan_en   (scan_en),
+    .gated_clk (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
+    tbl_addr <= tbl_addr_in;
+    tbl_wdata <= tbl_wdata_in;
+  end
+
 endmodule
--- a/rtl/droop_adapt.sv
+++ b/rtl/droop_adapt.sv
@@ -3,6 +3,7 @@
 (
   input  logic            core_clk,
   input  logic            srst_n,
+  input  logic            scan_en,
 
   input  logic            pass_start,
   input  logic [1:0]      cap_lane,
@@ -71,7 +72,6 @@
       adapt_load_req <= '0;
       adapt_commit_req <= 1'b0;
       adapt_release <= 1'b0;
-      pass_count <= '0;
     end else begin
       adapt_load_req <= '0;
       adapt_commit_req <= 1'b0;
@@ -129,7 +129,6 @@
           adapt_load_req <= 4'(1) << lane;
           adapt_commit_req <= 1'b1;
           adapt_release <= 1'b1;
-          pass_count[lane] <= pass_count[lane] + 8'd1;
           state <= IDLE;
         end
       endcase
@@ -138,15 +137,50 @@
 
   assign pass_busy = state != IDLE;
 
+  // pass counts
+  logic count_load;
+  logic count_clk;
+
+  assign count_load = !srst_n || state == FINISH;
+
+  clock_gate u_count_gate (
+    .clk       (core_clk),
+    .enable    (count_load),
+    .scan_en   (scan_en),
+    .gated_clk (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (!srst_n) begin
+      pass_count <= '0;
+    end else begin
+      pass_count[lane] <= pass_count[lane] + 8'd1;
+    end
+  end
+
   // pass settings and tap walk
-  always_ff @(posedge core_clk) begin
-    if (state == IDLE && pass_start) begin
+  logic pass_load;
+  logic walk_load;
+  logic walk_clk;
+
+  assign pass_load = state == IDLE && pass_start;
+  assign walk_load = pass_load || state == WRITE;
+
+  clock_gate u_walk_gate (
+    .clk       (core_clk),
+    .enable    (walk_load),
+    .scan_en   (scan_en),
+    .gated_clk (walk_clk)
+  );
+
+  always_ff @(posedge walk_clk) begin
+    if (pass_load) begin
       lane <= cap_lane;
       spacing <= cap_spacing;
       step <= adapt_step;
       index <= cap_cursor - {5'd0, cap_spacing, 1'b0};
       tap <= '0;
-    end else if (state == WRITE) begin
+    end else begin
       index <= index + {6'd0, spacing};
       tap <= tap + 3'd1;
     end
@@ -156,10 +190,17 @@
   assign cap_rd_en = state == CAP_READ;
   assign cap_rd_row = index[9:2];
 
-  always_ff @(posedge core_clk) begin
-    if (state == CAP_DATA) begin
-      sample <= cap_rd_data[16*index[1:0] +: 16];
-    end
+  logic sample_clk;
+
+  clock_gate u_sample_gate (
+    .clk       (core_clk),
+    .enable    (state == CAP_DATA),
+    .scan_en   (scan_en),
+    .gated_clk (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk) begin
+    sample <= cap_rd_data[16*index[1:0] +: 16];
   end
 
   // sign-sign update of the word just read
@@ -180,11 +221,18 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
-    if (state == UPDATE) begin
-      new_word <= {tap_rdata[27:10], weight_next};
-      write_en <= tap_rdata[26];
-    end
+  logic update_clk;
+
+  clock_gate u_update_gate (
+    .clk       (core_clk),
+    .enable    (state == UPDATE),
+    .scan_en   (scan_en),
+    .gated_clk (update_clk)
+  );
+
+  always_ff @(posedge update_clk) begin
+    new_word <= {tap_rdata[27:10], weight_next};
+    write_en <= tap_rdata[26];
   end
 
   assign tap_addr = {lane, 1'b0, tap};
--- a/rtl/lane_src.sv
+++ b/rtl/lane_src.sv
@@ -3,6 +3,7 @@
 (
   input  logic                 core_clk,
   input  logic                 srst_n,
+  input  logic                 scan_en,
   input  logic                 run,
   input  logic [17:0]          cfg,
   input  logic [30:0]          seed,
@@ -33,6 +34,7 @@
   logic       precode_on;
   logic [1:0] level;
   logic [7:0] last_row;
+  logic       cfg_clk;
 
   assign cfg_in = cfg;
 
@@ -41,17 +43,29 @@
   assign cfg_load = !run && valid == '0;
   assign source = cfg_load ? cfg_in.source : source_q;
 
+  clock_gate u_cfg_gate (
+    .clk       (core_clk),
+    .enable    (cfg_load),
+    .scan_en   (scan_en),
+    .gated_clk (cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk) begin
+    source_q <= cfg_in.source;
+    use_pattern <= cfg_in.source == SRC_USER;
+    use_level <= cfg_in.source == SRC_CONST;
+    use_binary <= cfg_in.source < SRC_USER && !cfg_in.q;
+    use_quaternary <= cfg_in.source < SRC_USER && cfg_in.q;
+    gray_on <= cfg_in.gray && (cfg_in.source == SRC_USER || (cfg_in.q && cfg_in.source != SRC_CONST));
+    precode_on <= cfg_in.precode;
+    level <= cfg_in.level;
+    last_row <= cfg_in.last_row;
+  end
+
+  // the generator gates below rely on the source staying fixed while the lane runs
   always_ff @(posedge core_clk) begin
-    if (cfg_load) begin
-      source_q <= cfg_in.source;
-      use_pattern <= cfg_in.source == SRC_USER;
-      use_level <= cfg_in.source == SRC_CONST;
-      use_binary <= cfg_in.source < SRC_USER && !cfg_in.q;
-      use_quaternary <= cfg_in.source < SRC_USER && cfg_in.q;
-      gray_on <= cfg_in.gray && (cfg_in.source == SRC_USER || (cfg_in.q && cfg_in.source != SRC_CONST));
-      precode_on <= cfg_in.precode;
-      level <= cfg_in.level;
-      last_row <= cfg_in.last_row;
+    if (run) begin
+      assert (!$past(run) || source_q == $past(source_q));
     end
   end
 
@@ -78,6 +92,8 @@
     logic [DEGREE-1:0] state;
     logic [DEGREE-1:0] narrow_next;
     logic [DEGREE-1:0] wide_next;
+    logic              state_load;
+    logic              state_clk;
 
     if (p == int'(SRC_PRBS13)) begin : masked
       localparam logic [LANE_BITS-1:0][12:0] MASKS = prbs13_masks();
@@ -98,8 +114,19 @@
       assign wide_next[m] = ^(state & WIDE[m][DEGREE-1:0]);
     end
 
+    // an unselected generator is gated while the lane runs. it was loaded with zero on the last
+    // stopped cycle, and zero is its own next state, so the word does not change.
+    assign state_load = !run || source_q == 3'(p);
+
+    clock_gate u_state_gate (
+      .clk       (core_clk),
+      .enable    (state_load),
+      .scan_en   (scan_en),
+      .gated_clk (state_clk)
+    );
+
     // word 0 comes from the seed loaded while stopped
-    always_ff @(posedge core_clk) begin
+    always_ff @(posedge state_clk) begin
       if (!run) begin
         state <= source == 3'(p) ? DEGREE'(prbs_seed(seed, DEGREE)) : '0;
       end else if (use_quaternary) begin
@@ -108,6 +135,12 @@
         state <= narrow_next;
       end
     end
+
+    always_ff @(posedge core_clk) begin
+      if (run && source_q != 3'(p)) begin
+        assert (!$past(!run) || state == '0);
+      end
+    end
   end
 
   always_comb begin
@@ -147,30 +180,33 @@
   end
 
   pat_ram u_pat0 (
-    .clk   (core_clk),
-    .ce    (pattern_read || accessed[0]),
-    .we    (accessed[0] && acc_we),
-    .addr  (pattern_addr),
-    .wdata (acc_wdata),
-    .rdata (pattern_data[0])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (pattern_read || accessed[0]),
+    .we      (accessed[0] && acc_we),
+    .addr    (pattern_addr),
+    .wdata   (acc_wdata),
+    .rdata   (pattern_data[0])
   );
 
   pat_ram u_pat1 (
-    .clk   (core_clk),
-    .ce    (pattern_read || accessed[1]),
-    .we    (accessed[1] && acc_we),
-    .addr  (pattern_addr),
-    .wdata (acc_wdata),
-    .rdata (pattern_data[1])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (pattern_read || accessed[1]),
+    .we      (accessed[1] && acc_we),
+    .addr    (pattern_addr),
+    .wdata   (acc_wdata),
+    .rdata   (pattern_data[1])
   );
 
   pat_ram u_pat2 (
-    .clk   (core_clk),
-    .ce    (pattern_read || accessed[2]),
-    .we    (accessed[2] && acc_we),
-    .addr  (pattern_addr),
-    .wdata (acc_wdata),
-    .rdata (pattern_data[2])
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .ce      (pattern_read || accessed[2]),
+    .we      (accessed[2] && acc_we),
+    .addr    (pattern_addr),
+    .wdata   (acc_wdata),
+    .rdata   (pattern_data[2])
   );
 
   always_ff @(posedge core_clk) begin
--- a/rtl/pat_ram.sv
+++ b/rtl/pat_ram.sv
@@ -1,5 +1,6 @@
 module pat_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,8 +8,17 @@
   output logic [63:0] rdata
 );
 
+  logic sram_clk;
+
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (sram_clk)
+  );
+
   fakeram_256x64 u_sram (
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/tap_ram.sv
+++ b/rtl/tap_ram.sv
@@ -1,6 +1,7 @@
 module tap_ram (
   input  logic        clk,
   input  logic        srst_n,
+  input  logic        scan_en,
 
   input  logic        adapt_req,
   input  logic [5:0]  adapt_addr,
@@ -31,6 +32,7 @@
   logic        we;
   logic [5:0]  addr;
   logic [27:0] wdata;
+  logic        sram_clk;
 
   // fixed priority, decided only while nobody owns the memory
   assign free = adapt_left == 2'd0 && build_left == 4'd0;
@@ -78,8 +80,15 @@
 
   assign wdata = adapt_write ? adapt_wdata : reg_wdata;
 
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (sram_clk)
+  );
+
   fakeram7_64x28 u_sram (
-    .clk     (clk),
+    .clk     (sram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/tbl_build.sv
+++ b/rtl/tbl_build.sv
@@ -4,6 +4,7 @@
 (
   input  logic        core_clk,
   input  logic        srst_n,
+  input  logic        scan_en,
 
   input  logic [3:0]  load_req,
   input  logic [3:0]  adapt_load_req,
@@ -146,30 +147,54 @@
   assign commit_pending = commit_wait;
   assign build_busy = state != IDLE;
 
+  // the entry pipeline and the stored word index are gated in IDLE. their inputs stay fixed through
+  // DRAIN, which ends as the last entry leaves, and through a reset, so they have settled by then.
+  logic pipeline_load;
+  logic pipeline_clk;
+
+  assign pipeline_load = !srst_n || state != IDLE;
+
+  clock_gate u_pipeline_gate (
+    .clk       (core_clk),
+    .enable    (pipeline_load),
+    .scan_en   (scan_en),
+    .gated_clk (pipeline_clk)
+  );
+
   // store the burst, one word a cycle after its read
+  logic store_clk;
+
   always_ff @(posedge core_clk) begin
     if (!srst_n) begin
       store_en <= 1'b0;
     end else begin
       store_en <= (state == REQUEST && tap_grant) || (state == READ && word != 5'd16);
     end
+  end
+
+  always_ff @(posedge pipeline_clk) begin
     store_word <= word[3:0];
   end
 
-  always_ff @(posedge core_clk) begin
-    if (store_en) begin
-      for (int k = 0; k < NUM_TAPS; k++) begin
-        if (store_word == 4'(k)) begin
-          weight[k] <= tap_rdata[9:0];
-        end
+  clock_gate u_store_gate (
+    .clk       (core_clk),
+    .enable    (store_en),
+    .scan_en   (scan_en),
+    .gated_clk (store_clk)
+  );
+
+  always_ff @(posedge store_clk) begin
+    for (int k = 0; k < NUM_TAPS; k++) begin
+      if (store_word == 4'(k)) begin
+        weight[k] <= tap_rdata[9:0];
       end
-      for (int s = 0; s < 4; s++) begin
-        if (store_word == 4'(8 + s)) begin
-          level[s] <= tap_rdata[9:0];
-        end
-        if (store_word == 4'(12 + s)) begin
-          adjust[s] <= tap_rdata;
-        end
+    end
+    for (int s = 0; s < 4; s++) begin
+      if (store_word == 4'(8 + s)) begin
+        level[s] <= tap_rdata[9:0];
+      end
+      if (store_word == 4'(12 + s)) begin
+        adjust[s] <= tap_rdata;
       end
     end
   end
@@ -210,7 +235,7 @@
     end
   end
 
-  always_ff @(posedge core_clk) begin
+  always_ff @(posedge pipeline_clk) begin
     op_weight <= sel_weight;
     op_level <= sel_level;
     op_adjust <= sel_adjust;
--- a/rtl/txffe.sv
+++ b/rtl/txffe.sv
@@ -138,6 +138,7 @@
   cfg_regs u_cfg (
     .core_clk       (core_clk),
     .srst_n         (core_srst_n),
+    .scan_en        (scan_en),
     .acc_valid      (acc_valid),
     .acc_we         (acc_we),
     .acc_addr       (acc_addr),
@@ -195,6 +196,7 @@
   lane_src u_lane0 (
     .core_clk  (core_clk),
     .srst_n    (core_srst_n),
+    .scan_en   (scan_en),
     .run       (lane_run[0]),
     .cfg       (lane_cfg[0]),
     .seed      (lane_seed[0]),
@@ -211,6 +213,7 @@
   lane_src u_lane1 (
     .core_clk  (core_clk),
     .srst_n    (core_srst_n),
+    .scan_en   (scan_en),
     .run       (lane_run[1]),
     .cfg       (lane_cfg[1]),
     .seed      (lane_seed[1]),
@@ -227,6 +230,7 @@
   lane_src u_lane2 (
     .core_clk  (core_clk),
     .srst_n    (core_srst_n),
+    .scan_en   (scan_en),
     .run       (lane_run[2]),
     .cfg       (lane_cfg[2]),
     .seed      (lane_seed[2]),
@@ -243,6 +247,7 @@
   lane_src u_lane3 (
     .core_clk  (core_clk),
     .srst_n    (core_srst_n),
+    .scan_en   (scan_en),
     .run       (lane_run[3]),
     .cfg       (lane_cfg[3]),
     .seed      (lane_seed[3]),
@@ -266,6 +271,7 @@
     .core_srst_n   (core_srst_n),
     .cap_clk       (cap_clk),
     .cap_srst_n    (cap_srst_n),
+    .scan_en       (scan_en),
     .cap_valid     (cap_valid),
     .cap_data      (cap_data),
     .start         (cap_start),
@@ -295,6 +301,7 @@
   droop_adapt u_adapt (
     .core_clk         (core_clk),
     .srst_n           (core_srst_n),
+    .scan_en          (scan_en),
     .pass_start       (pass_start),
     .cap_lane         (cap_lane),
     .cap_spacing      (cap_spacing),
@@ -326,6 +333,7 @@
   tap_ram u_tap (
     .clk         (core_clk),
     .srst_n      (core_srst_n),
+    .scan_en     (scan_en),
     .adapt_req   (adapt_tap_req),
     .adapt_addr  (adapt_tap_addr),
     .adapt_we    (adapt_tap_we),
@@ -351,6 +359,7 @@
   tbl_build u_build (
     .core_clk         (core_clk),
     .srst_n           (core_srst_n),
+    .scan_en          (scan_en),
     .load_req         (load_req),
     .adapt_load_req   (adapt_load_req),
     .commit_req       (commit_req),
@@ -381,6 +390,7 @@
 
   corridor u_corridor (
     .core_clk      (core_clk),
+    .scan_en       (scan_en),
     .lane_word_in  (lane_word),
     .next_sym0_in  (next_sym0),
     .tbl_we_in     (build_tbl_we),
