--- a/tb/txffe_tb.sv
+++ b/tb/txffe_tb.sv
@@ -231,6 +231,80 @@
     return int'((c3 - r0) / (1000 * reg_ps)) + 2;
   endfunction
 
+  // reg_clk edges are numbered from the start, and reg_ack is recorded on each edge while a case watches it
+  int unsigned reg_edge = 0;
+  longint edge_fs[64];
+  bit ack_watch = 0;
+  int unsigned ack_high[$];
+  logic [31:0] ack_data[$];
+
+  always @(posedge reg_clk) begin
+    reg_edge++;
+    edge_fs[reg_edge % 64] = now_fs();
+  end
+
+  always @(negedge reg_clk)
+    if (ack_watch && reg_ack === 1'b1) begin
+      ack_high.push_back(reg_edge);
+      ack_data.push_back(reg_rdata);
+    end
+
+  // returns on the falling edge after edge number, or at once if that edge has passed
+  task automatic wait_edge(input int unsigned number);
+    while (reg_edge < number)
+      @(negedge reg_clk);
+  endtask
+
+  function automatic void watch_acks();
+    ack_high.delete();
+    ack_data.delete();
+    ack_watch = 1;
+  endfunction
+
+  // the edge on which reg_ack rose, or 0, and a failure for a second rise
+  function automatic int unsigned single_ack(input string what);
+    ack_watch = 0;
+    if (ack_high.size() == 0)
+      return 0;
+    for (int i = 1; i < ack_high.size(); i++)
+      if (ack_high[i] != ack_high[i - 1] + 1) begin
+        fail($sformatf("second reg_ack, %0d reg_clk edges after the first, for %s", ack_high[i] - ack_high[0], what));
+        break;
+      end
+    return ack_high[0];
+  endfunction
+
+  function automatic int unsigned ack_edge_from(input int unsigned r0);
+    return r0 + ack_edges(edge_fs[r0 % 64]);
+  endfunction
+
+  // names of the edges around a reset asserted after edge base and released after edge base + 8
+  function automatic string edge_name(input int unsigned number, input int unsigned base);
+    int offset;
+    offset = int'(number) - int'(base);
+    if (offset > 8)
+      return $sformatf("E%0d", offset - 8);
+    return $sformatf("A%0d", offset);
+  endfunction
+
+  // The counts from R0 hold where the core is out of reset at R0, which it is 4 core edges after core_rst_n
+  // rises, here with one edge of margin. Otherwise the bound allows 3 core edges to carry out the access and
+  // 2 reg_clk edges to return reg_ack, each with one edge of margin. Released is the time core_rst_n rose, or
+  // 0 where it stayed high.
+  function automatic void check_first_ack(input int unsigned at, input int unsigned r0, input int unsigned base,
+                                          input longint released, input string what);
+    if (at == 0)
+      fail($sformatf("no reg_ack for %s", what));
+    else if (released == 0 || released + 1000 * 5 * period_ps < edge_fs[r0 % 64]) begin
+      if (at != ack_edge_from(r0))
+        fail($sformatf("reg_ack on %s for %s, expected %s", edge_name(at, base), what,
+                       edge_name(ack_edge_from(r0), base)));
+    end else if (at < r0 || edge_fs[at % 64] < released + 1000 * 4 * period_ps ||
+                 edge_fs[at % 64] > released + 1000 * (8 * period_ps + 3 * reg_ps))
+      fail($sformatf("reg_ack on %s, %0d ps after the release of core_rst_n, for %s", edge_name(at, base),
+                     (edge_fs[at % 64] - released) / 1000, what));
+  endfunction
+
   task automatic transfer(input bit we, input logic [13:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                           output bit acked, input int limit = 400);
     longint r0;
@@ -1188,7 +1262,7 @@
       fail("no reset landed between two tap updates");
   endtask
 
-  // first access after reg_rst_n: taken with its effect, or not taken without one
+  // first access after reg_rst_n, taken with its effect
   task automatic access_after_reg_reset();
     logic [31:0] old;
     logic [31:0] value;
@@ -1196,7 +1270,7 @@
     bit acked;
     int k;
     read(A_CAP_CTRL, old);
-    value = cap_control($urandom_range(3), $urandom_range(15), $urandom_range(1023));
+    value = old ^ cap_control($urandom_range(3, 1), $urandom_range(15), $urandom_range(1023));
     pulse_reg_reset(8);
     @(negedge reg_clk);
     reg_we = 1;
@@ -1204,44 +1278,57 @@
     reg_wdata = value;
     reg_req = 1;
     finish(rdata, acked, k, 40);
+    if (!acked)
+      fail("access after reg_rst_n got no acknowledge");
     wait_reg(4);
-    expect_read(A_CAP_CTRL, '1, acked ? value : old, acked ? "access taken after reg_rst_n" :
-                                                            "access refused after reg_rst_n");
+    expect_read(A_CAP_CTRL, '1, value, "access after reg_rst_n");
   endtask
 
+  // A write with reg_rst_n asserted k cycles after its request. The host keeps reg_req high until reg_ack, so
+  // the write is acknowledged once, before A3 or on its count from E5.
   task automatic reg_reset_in_transfer(input int k);
-    logic [31:0] old;
     logic [31:0] value;
-    logic [31:0] data;
-    read(A_CAP_CTRL, old);
+    logic [31:0] rdata;
+    bit acked;
+    int edges;
+    int unsigned first;
+    int unsigned at;
+    string what;
     value = cap_control($urandom_range(3), $urandom_range(15), $urandom_range(1023));
+    what = $sformatf("a write cut by reg_rst_n (cycle %0d)", k);
     @(negedge reg_clk);
+    watch_acks();
     reg_we = 1;
     reg_addr = A_CAP_CTRL;
     reg_wdata = value;
     reg_req = 1;
-    repeat (k) @(negedge reg_clk);
-    #(jitter(reg_ps));
-    reg_rst_n = 0;
-    // the front end's synchronous reset acts on the third reg_clk edge
-    wait_reg(3);
-    for (int i = 3; i < 8; i++) begin
-      @(negedge reg_clk);
-      if (reg_ack)
+    fork
+      finish(rdata, acked, edges, 60);
+      begin
+        repeat (k) @(negedge reg_clk);
+        #(jitter(reg_ps));
+        reg_rst_n = 0;
+        first = reg_edge + 1;
+        wait_reg(9);
+        @(negedge reg_clk);
+        reg_rst_n = 1;
+      end
+    join
+    wait_edge(first + 22);
+
+    // A1 is edge first and E5 is edge first + 13
+    at = single_ack(what);
+    foreach (ack_high[i])
+      if (ack_high[i] >= first + 2 && ack_high[i] < first + 13) begin
         fail($sformatf("reg_ack while reg_rst_n is asserted (cycle %0d)", k));
-    end
-    @(negedge reg_clk);
-    reg_rst_n = 1;
-    for (int i = 0; i < 10; i++) begin
-      @(negedge reg_clk);
-      if (reg_ack)
-        fail($sformatf("request held through reg_rst_n taken (cycle %0d)", k));
-    end
-    reg_req = 0;
-    wait_reg(2);
-    read(A_CAP_CTRL, data);
-    if (data !== old && data !== value)
-      fail($sformatf("CAP_CTRL %h after reg_rst_n in a transfer, neither %h nor %h", data, old, value));
+        break;
+      end
+    if (at == 0)
+      fail($sformatf("no reg_ack for %s", what));
+    else if (at >= first + 2 && at != ack_edge_from(first + 13))
+      fail($sformatf("reg_ack %0d reg_clk edges after E5 for %s, expected %0d", at - first - 13, what,
+                     ack_edge_from(first + 13) - first - 13));
+    expect_read(A_CAP_CTRL, '1, value, what);
   endtask
 
   task automatic core_reset_in_transfer(input int k);
@@ -1519,12 +1606,10 @@
   endtask
 
   // requests on the reg_clk edges around a reset of the front end alone
-  bit ack_forbidden;
-  string ack_case;
-
-  always @(negedge reg_clk)
-    if (ack_forbidden && reg_ack)
-      fail($sformatf("reg_ack for %s", ack_case));
+  logic [31:0] cap_value;
+  int acked_before;
+  int acked_early;
+  int acked_again;
 
   task automatic set_reg_period(input real ns);
     @(posedge reg_clk);
@@ -1532,122 +1617,277 @@
     wait_reg(2);
   endtask
 
-  task automatic raise_cap_write(input logic [31:0] value);
-    reg_we = 1;
+  task automatic raise_cap_access(input bit we, input logic [31:0] value);
+    reg_we = we;
     reg_addr = A_CAP_CTRL;
     reg_wdata = value;
     reg_req = 1;
   endtask
 
-  // asserted in the first half of a cycle, so the next rising edge is the first that the reset covers
-  task automatic assert_reg_reset();
-    wait_reg(1 + $urandom_range(2));
-    #(jitter(reg_ps / 2));
-    reg_rst_n = 0;
+  function automatic logic [31:0] next_cap_value(input bit start);
+    logic [31:0] value;
+    value = cap_value ^ cap_control($urandom_range(3, 1), $urandom_range(15), $urandom_range(1023));
+    return start ? value | 32'h1000_0000 : value;
+  endfunction
+
+  function automatic string access_kind(input bit we, input bit start);
+    if (start)
+      return "capture start";
+    return we ? "write" : "read";
+  endfunction
+
+  // a mismatch is reported once, and the value read is expected from then on
+  task automatic check_cap_value(input string what);
+    logic [31:0] data;
+    read(A_CAP_CTRL, data);
+    if (data !== cap_value)
+      fail($sformatf("%s: CAP_CTRL reads %h, expected %h", what, data, cap_value));
+    cap_value = data;
   endtask
 
-  // released in the first half of a cycle, at least 8 reg_clk cycles after the assertion
-  task automatic release_reg_reset();
-    wait_reg(9);
-    #(jitter(reg_ps / 2));
-    reg_rst_n = 1;
+  // A second start while the first is armed would set ERROR bit 4. The capture side's reset then disarms it.
+  task automatic check_capture_starts(input bit twice_allowed, input string what);
+    logic [31:0] data;
+    expect_read(A_STATUS, 32'h1800, 32'h0800, what);
+    read(A_ERROR, data);
+    if (data != 0 && !(twice_allowed && data == 32'h10))
+      fail($sformatf("ERROR %h after %s", data, what));
+    pulse_cap_reset(8);
+    wait_status(32'h5800, 0, "capture side idle after cap_rst_n");
+    write(A_ERROR, '1);
   endtask
 
-  // a write first seen on the given edge after the assertion, held through the release or lowered before it
-  task automatic write_in_reg_reset(input int edge_number, input bit held);
-    logic [31:0] old;
+  // A CAP_CTRL access that edge first of the reset sees first (A1 to A8 as 1 to 8, E1 to E6 as 9 to 14), or
+  // that is raised just before the assertion (0). It is held until reg_ack, or lowered before edge lower
+  // where that is not 0, and then carried out only if it is high on E4. With replace, reg_wdata changes as
+  // reg_req falls, and E5 takes the new value. Where core_until is not 0, core_rst_n is asserted after A4 and
+  // released after that edge, and at least 17 core cycles after its assertion.
+  task automatic request_around_reset(input int first, input bit we, input bit start, input int lower,
+                                      input int core_until, input bit replace = 0);
     logic [31:0] value;
-    string how;
-    read(A_CAP_CTRL, old);
-    value = old ^ cap_control($urandom_range(3, 1), $urandom_range(15), $urandom_range(1023));
-    how = "held";
-    if (!held)
-      how = "lowered";
-    ack_case = $sformatf("a write raised on edge %0d after reg_rst_n asserted (%s, reg_clk %0d ps)", edge_number,
-                         how, reg_ps);
-    ack_forbidden = 1;
-    assert_reg_reset();
+    logic [31:0] renewed;
+    bit taken;
+    logic [31:0] rdata;
+    bit acked;
+    int k;
+    int unsigned base;
+    int unsigned r0;
+    int unsigned at;
+    longint released;
+    string what;
+
+    value = next_cap_value(start);
+    renewed = value;
+    while (replace && renewed == value)
+      renewed = next_cap_value(start);
+    taken = lower == 0 || (first <= 12 && lower >= 13);
+    what = $sformatf("a %s first seen on %s", access_kind(we, start), first == 0 ? "A1 and raised before the assertion" :
+                     edge_name(first, 0));
+    if (lower > 0)
+      what = {what, $sformatf(", lowered before %s", edge_name(lower, 0))};
+    if (replace)
+      what = {what, " with new data"};
+    if (core_until > 0)
+      what = {what, $sformatf(", core_rst_n released after %s", edge_name(core_until, 0))};
+    what = {what, $sformatf(" (reg_clk %0d ps)", reg_ps)};
+    if (start)
+      wait_status(32'h1800, 0, "capture idle before a start");
+
+    @(negedge reg_clk);
+    watch_acks();
+    @(posedge reg_clk);
+    #(jitter(reg_ps / 4));
+    if (first == 0)
+      raise_cap_access(we, value);
+    #(jitter(reg_ps / 4));
+    reg_rst_n = 0;
+    base = reg_edge;
+    released = 0;
     fork
       begin
-        repeat (edge_number - 1) @(posedge reg_clk);
-        @(negedge reg_clk);
-        raise_cap_write(value);
-        if (!held) begin
-          wait_reg(2);
-          @(negedge reg_clk);
+        wait_edge(base + 8);
+        #(jitter(reg_ps / 4));
+        reg_rst_n = 1;
+      end
+      if (core_until > 0) begin
+        wait_edge(base + 4);
+        #(jitter(reg_ps / 4));
+        assert_core_reset();
+        wait_core(17);
+        wait_edge(base + core_until);
+        #(jitter(reg_ps / 4));
+        release_core_reset();
+        released = now_fs();
+      end
+      begin
+        if (first > 0) begin
+          wait_edge(base + first - 1);
+          raise_cap_access(we, value);
+        end
+        if (lower > 0) begin
+          wait_edge(base + lower - 1);
           reg_req = 0;
+          if (replace) begin
+            value = renewed;
+            reg_wdata = value;
+          end
+          wait_edge(base + 22);
+
+          // a second take would raise reg_ack again within one access's count of its fall
+          while (reg_ack === 1'b1)
+            @(negedge reg_clk);
+          wait_edge(ack_edge_from(reg_edge) + 4);
+        end else begin
+          finish(rdata, acked, k, 80);
         end
       end
-      release_reg_reset();
     join
-    wait_reg(12);
-    @(negedge reg_clk);
-    reg_req = 0;
-    wait_reg(2);
-    ack_forbidden = 0;
-    expect_read(A_CAP_CTRL, '1, old, ack_case);
+
+    // R0 is E5 for a request that is high on E4 or E5, else the first edge that sees it
+    r0 = base + (first < 13 ? 13 : first);
+    at = single_ack(what);
+    if (taken) begin
+      check_first_ack(at, r0, base, released, what);
+    end else if (at != 0) begin
+      fail($sformatf("reg_ack on %s for %s", edge_name(at, base), what));
+      wait_reg(16);
+    end
+
+    if (released != 0)
+      cap_value = 0;
+    if (!we && at != 0 && ack_data[0] !== cap_value)
+      fail($sformatf("%s gives %h, expected %h", what, ack_data[0], cap_value));
+    if (we && taken)
+      cap_value = value & 32'h03FF_00F3;
+    if (we || lower > 0)
+      check_cap_value(what);
+    if (start && taken) begin
+      check_capture_starts(0, what);
+    end else if (start) begin
+      read(A_STATUS, rdata);
+      if (rdata[12:11] != 0) begin
+        fail($sformatf("%s: capture state %0d", what, rdata[12:11]));
+        pulse_cap_reset(8);
+        wait_status(32'h5800, 0, "capture side idle after cap_rst_n");
+        write(A_ERROR, '1);
+      end
+    end
   endtask
 
-  // A write raised in the given cycle after the release, which the edge that ends the cycle sees first.
-  // Seen on edge 1 or 2 it counts as held through the reset. Seen on edge 3 or 4 it waits for edge 5.
-  task automatic write_after_reg_release(input int cycle);
-    logic [31:0] old;
+  // A CAP_CTRL access with reg_rst_n asserted after edge R0 + delay. Its reg_ack rises before the reset, on
+  // A1 or A2, or is cut, and the held request is then taken again on E5.
+  task automatic transfer_cut_by_reset(input int delay, input bit we, input bit start);
     logic [31:0] value;
     logic [31:0] rdata;
     bit acked;
-    int taken;
     int k;
-    longint r0;
-    read(A_CAP_CTRL, old);
-    value = old ^ cap_control($urandom_range(3, 1), $urandom_range(15), $urandom_range(1023));
-    ack_case = $sformatf("a write raised in cycle %0d after reg_rst_n released (reg_clk %0d ps)", cycle, reg_ps);
-    assert_reg_reset();
-    release_reg_reset();
-    repeat (cycle - 1) @(posedge reg_clk);
-    @(negedge reg_clk);
-    raise_cap_write(value);
+    int unsigned base;
+    int unsigned r0;
+    int unsigned at;
+    string what;
+
+    value = next_cap_value(start);
+    what = $sformatf("a %s with reg_rst_n asserted after R0 + %0d (reg_clk %0d ps)", access_kind(we, start), delay,
+                     reg_ps);
+    if (start)
+      wait_status(32'h1800, 0, "capture idle before a start");
 
-    if (cycle <= 2) begin
-      ack_forbidden = 1;
-      wait_reg(16);
-      @(negedge reg_clk);
-      reg_req = 0;
-      wait_reg(2);
-      ack_forbidden = 0;
-      expect_read(A_CAP_CTRL, '1, old, ack_case);
-    end else begin
-      taken = cycle > 5 ? cycle : 5;
-      repeat (taken - cycle + 1) @(posedge reg_clk);
-      r0 = now_fs();
-      finish(rdata, acked, k, 40);
-      if (!acked)
-        fail($sformatf("no reg_ack for %s", ack_case));
-      else if (k != ack_edges(r0))
-        fail($sformatf("reg_ack %0d reg_clk edges after edge %0d for %s, expected %0d", k, taken, ack_case,
-                       ack_edges(r0)));
-      expect_read(A_CAP_CTRL, '1, value, ack_case);
-    end
-  endtask
+    @(negedge reg_clk);
+    watch_acks();
+    raise_cap_access(we, value);
+    r0 = reg_edge + 1;
+    fork
+      finish(rdata, acked, k, 80);
+      begin
+        wait_edge(r0 + delay - 1);
+        @(posedge reg_clk);
+        #(jitter(reg_ps / 2));
+        reg_rst_n = 0;
+        base = reg_edge;
+        wait_edge(base + 8);
+        #(jitter(reg_ps / 4));
+        reg_rst_n = 1;
+      end
+    join
+    wait_edge(base + 19);
 
-  task automatic front_edges();
-    for (int edge_number = 1; edge_number <= 8; edge_number++)
-      write_in_reg_reset(edge_number, 1);
-    for (int edge_number = 1; edge_number <= 2; edge_number++)
-      write_in_reg_reset(edge_number, 0);
-    for (int cycle = 1; cycle <= 8; cycle++)
-      write_after_reg_release(cycle);
+    at = single_ack(what);
+    foreach (ack_high[i])
+      if (ack_high[i] >= base + 3 && ack_high[i] < base + 13) begin
+        fail($sformatf("reg_ack high on %s for %s", edge_name(ack_high[i], base), what));
+        break;
+      end
+    if (at == 0)
+      fail($sformatf("no reg_ack for %s", what));
+    else if (at <= base)
+      acked_before++;
+    else if (at <= base + 2)
+      acked_early++;
+    else
+      acked_again++;
+    if (at >= base + 3 && at != ack_edge_from(base + 13))
+      fail($sformatf("reg_ack on %s for %s, expected %s", edge_name(at, base), what,
+                     edge_name(ack_edge_from(base + 13), base)));
+    if (!we && at != 0 && ack_data[0] !== cap_value)
+      fail($sformatf("%s gives %h on %s, expected %h", what, ack_data[0], edge_name(at, base), cap_value));
+    if (we)
+      cap_value = value & 32'h03FF_00F3;
+    check_cap_value(what);
+    if (start)
+      check_capture_starts(at >= base + 3, what);
+  endtask
+
+  // Reads and writes alternate from pass to pass. Starts go on the edges where the front end still passes a
+  // request on to the core, and on transfers that the reset overtakes at the faster reg_clk.
+  task automatic front_edges(input int pass);
+    int firsts[4] = '{0, 3, 11, 14};
+    int core_releases[4] = '{19, 15, 10, 13};
+    bit we;
+    for (int first = 0; first <= 14; first++) begin
+      we = (first + pass) % 2 == 0;
+      request_around_reset(first, we, we && first <= 2, 0, 0);
+    end
+
+    // lowered again, before E4 or between E4 and E5
+    request_around_reset(1, 1, 1, 4, 0);
+    request_around_reset(2, 1, 1, 5, 0);
+    request_around_reset(6, 1, 0, 12, 0);
+    request_around_reset(11, 1, 0, 12, 0);
+    request_around_reset(6, 1, 0, 13, 0);
+    request_around_reset(11, 1, 0, 13, 0);
+    request_around_reset(0, 1, 1, 13, 0);
+    request_around_reset(12, 1, 0, 13, 0, 1);
+
+    // transfers that the reset overtakes
+    for (int delay = 0; delay <= (reg_ps > period_ps ? 3 : 8); delay++) begin
+      we = (delay + pass) % 2 == 0;
+      transfer_cut_by_reset(delay, we, we && reg_ps < period_ps);
+    end
+
+    // core_rst_n across the release
+    foreach (firsts[i])
+      request_around_reset(firsts[i], (i + pass) % 2 == 0, 0, 0, core_releases[i]);
+    idle_tables_lanes();
   endtask
 
-  // once with reg_clk slower than core_clk, then several times faster, at other phases of the two clocks
+  // once with reg_clk slower than core_clk, then twice faster, at other phases of the two clocks
   task automatic test_frontedges();
+    acked_before = 0;
+    acked_early = 0;
+    acked_again = 0;
     bring_up();
     idle_tables_lanes();
+    read(A_CAP_CTRL, cap_value);
     set_reg_period(10.0);
-    front_edges();
+    front_edges(0);
     set_reg_period(0.5);
-    repeat (4)
-      front_edges();
+    for (int pass = 1; pass <= 2; pass++)
+      front_edges(pass);
     expect_errors(0, "requests around reg_rst_n");
+    $display("transfers overtaken by reg_rst_n: %0d acknowledged before A1, %0d on A1 or A2, %0d taken again on E5",
+             acked_before, acked_early, acked_again);
+    if (acked_early == 0 || acked_again == 0)
+      fail("no overtaken transfer was acknowledged on A1 or A2, or none was taken again");
   endtask
 
   // one reset at its minimum length, offset core cycles after a step of the capture handshake:
@@ -1715,11 +1955,17 @@
   // minimum-length resets from a random start, alone and together
   task automatic test_minreset();
     logic [31:0] data;
+    logic [13:0] unchanged[4];
     bit acked;
     int k;
-    // random port state through the first reset
+    int unsigned e1;
+    int unsigned at;
+    longint core_released;
+    // random port state through the first reset, on a register that ignores writes, so that the request held
+    // through it and taken on E5 leaves the reset state
+    unchanged = '{A_ID, A_CONFIG, A_STATUS, A_PASS_COUNT};
     reg_we = 1'($urandom);
-    reg_addr = 14'($urandom);
+    reg_addr = unchanged[2'($urandom)];
     reg_wdata = $urandom;
     reg_req = 1;
     capture.begin_stream($urandom_range(2047), 4000, 50);
@@ -1728,6 +1974,7 @@
         wait_core(16);
         #(jitter(period_ps));
         release_core_reset();
+        core_released = now_fs();
       end
       begin
         wait_cap(8);
@@ -1735,18 +1982,20 @@
         cap_rst_n = 1;
       end
       begin
-        wait_reg(8);
+        wait_reg(4);
+        watch_acks();
+        wait_reg(4);
         #(jitter(reg_ps));
         reg_rst_n = 1;
+        e1 = reg_edge + 1;
       end
     join
     capture.stop();
-    for (int i = 0; i < 12; i++) begin
-      @(negedge reg_clk);
-      if (reg_ack)
-        fail("request held through the first reset was taken");
-    end
-    reg_req = 0;
+    finish(data, acked, k, 40);
+    at = single_ack("the request held through the first reset");
+    check_first_ack(at, e1 + 4, e1 - 9, core_released, "the request held through the first reset");
+    if (at != 0 && !reg_we && reg_addr == A_ID && data !== 32'h5458_4645)
+      fail($sformatf("ID read held through the first reset gives %h", data));
     wait_reg(6);
     board.enabled = 1;
     check_fwd_clk = 1;
@@ -1793,11 +2042,13 @@
       capture.wait_sent($urandom_range(800, 10));
       track = 0;
       @(negedge reg_clk);
+      watch_acks();
       reg_we = 1;
       reg_addr = A_CAP_CTRL;
       reg_wdata = $urandom & 32'h0FFF_FFFF;
       reg_req = 1;
       fork
+        finish(data, acked, k, 80);
         pulse_core_reset(16);
         begin
           #(jitter(20000));
@@ -1809,10 +2060,9 @@
         end
       join
       capture.stop();
-      for (int i = 0; i < 4; i++)
-        @(negedge reg_clk);
-      reg_req = 0;
-      wait_reg(4);
+      wait_reg(12);
+      if (single_ack("a write held through all three resets") == 0)
+        fail("no reg_ack for a write held through all three resets");
       track = 1;
       write(A_ERROR, '1);
       expect_read(A_STATUS, 32'h7FFF, 0, "STATUS after all resets");
@@ -1857,7 +2107,6 @@
     track = 1;
     check_ack_timing = 1;
     check_fwd_clk = 0;
-    ack_forbidden = 0;
     fwd_hold_until = 0;
     num_taps = 7;
     if (!$value$plusargs("test=%s", test))
