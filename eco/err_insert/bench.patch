--- a/tb/txffe_scoreboard.sv
+++ b/tb/txffe_scoreboard.sv
@@ -50,6 +50,28 @@
   logic [383:0] expect_old[8];
   logic [383:0] expect_new[8];
 
+  // error insertion: the accesses by the edge that carries them out, and the words that carry
+  // an error (flipped) or may carry one (maybe), for an access that a reset may have cut
+  int unsigned error_edge[$];
+  logic [3:0] error_lanes[$];
+  bit error_optional[$];
+  logic [3:0] error_next;
+  logic [3:0] error_now;
+  logic [3:0] maybe_next;
+  logic [3:0] maybe_now;
+  logic [5:0] flipped[4];
+  logic [5:0] maybe[4];
+
+  // samples {odd, even} that one error can reach, and error counts for each lane
+  logic [95:0] window;
+  logic [95:0] reached;
+  int inserted[4];
+  int seen[4];
+  int hidden[4];
+  int optional_taken;
+  int optional_skipped;
+  int optional_hidden;
+
   initial begin
     cycle = 0;
     errors = 0;
@@ -59,6 +81,16 @@
     measure = 0;
     commit_open = 0;
     commit_seen = 0;
+    window = '1;
+    reached = 0;
+    optional_taken = 0;
+    optional_skipped = 0;
+    optional_hidden = 0;
+    for (int l = 0; l < 4; l++) begin
+      inserted[l] = 0;
+      seen[l] = 0;
+      hidden[l] = 0;
+    end
     reset_state();
     for (int l = 0; l < 4; l++)
       for (int r = 0; r < 256; r++)
@@ -86,6 +118,17 @@
     write_edge.delete();
     write_addr.delete();
     write_data.delete();
+    error_edge.delete();
+    error_lanes.delete();
+    error_optional.delete();
+    error_next = 0;
+    error_now = 0;
+    maybe_next = 0;
+    maybe_now = 0;
+    for (int l = 0; l < 4; l++) begin
+      flipped[l] = 0;
+      maybe[l] = 0;
+    end
   endfunction
 
   // host interface
@@ -95,6 +138,13 @@
     write_data.push_back(data);
   endfunction
 
+  // posted in edge order, like the writes
+  function automatic void post_error(input int unsigned at_edge, input logic [3:0] lanes, input bit optional);
+    error_edge.push_back(at_edge);
+    error_lanes.push_back(lanes);
+    error_optional.push_back(optional);
+  endfunction
+
   function automatic void core_reset(input int unsigned settle);
     skip_until = cycle + settle;
     reset_state();
@@ -164,18 +214,43 @@
       void'(write_addr.pop_front());
       void'(write_data.pop_front());
     end
+    while (error_edge.size() > 0 && error_edge[0] <= cycle) begin
+      if (error_edge[0] < cycle)
+        fail($sformatf("error insertion scheduled for edge %0d applied late", error_edge[0]));
+      if (error_optional[0])
+        maybe_next |= error_lanes[0];
+      else
+        error_next |= error_lanes[0];
+      void'(error_edge.pop_front());
+      void'(error_lanes.pop_front());
+      void'(error_optional.pop_front());
+    end
 
     for (int l = 0; l < 4; l++) begin
       for (int k = 5; k > 0; k--)
         word[l][k] = word[l][k - 1];
       live[l] = live[l] << 1;
+      flipped[l] = flipped[l] << 1;
+      maybe[l] = maybe[l] << 1;
       if (run_history[l][3]) begin
         word[l][0] = reference::lane_word(state[l], pattern[l][state[l].row]);
         live[l][0] = 1'b1;
       end else begin
         word[l][0] = '0;
       end
+
+      // an access carried out on edge E inverts the word that the lane word register takes on E + 1
+      if (error_now[l]) begin
+        word[l][0] = invert_symbol(word[l][0]);
+        flipped[l][0] = 1'b1;
+      end else if (maybe_now[l]) begin
+        maybe[l][0] = 1'b1;
+      end
     end
+    error_now = error_next;
+    maybe_now = maybe_next;
+    error_next = 0;
+    maybe_next = 0;
 
     for (int p = 0; p < 8; p++) begin
       expect_old[p] = reference::partition_samples(active[p / 2], num_taps, word[p / 2][5], word[p / 2][4], word[p / 2][3], p[0]);
@@ -209,6 +284,8 @@
       for (int p = 0; p < 8; p++)
         expect_old[p] = expect_new[p];
     end
+    for (int l = 0; l < 4; l++)
+      check_errors(l);
     for (int p = 0; p < 8; p++) begin
       good[p] = dac[p] === expect_old[p];
       if (!good[p])
@@ -233,6 +310,67 @@
     end
   endtask
 
+  // Where word[l][4] carries an error or may carry one, or the bus differs from the expectation, the
+  // samples of the word with the other level of the error symbol are computed too. An error seen is a
+  // cycle in which the lane's bus differs from its samples without the error.
+  function automatic void check_errors(input int l);
+    logic [191:0] other;
+    logic [383:0] other_even;
+    logic [383:0] other_odd;
+    logic [383:0] clean_even;
+    logic [383:0] clean_odd;
+    logic [95:0] positions;
+    bit visible;
+    if (!flipped[l][4] && !maybe[l][4] && dac[2 * l] === expect_old[2 * l] && dac[2 * l + 1] === expect_old[2 * l + 1])
+      return;
+    other = invert_symbol(word[l][4]);
+    other_even = reference::partition_samples(active[l], num_taps, word[l][5], other, word[l][3], 0);
+    other_odd = reference::partition_samples(active[l], num_taps, word[l][5], other, word[l][3], 1);
+    visible = other_even !== expect_old[2 * l] || other_odd !== expect_old[2 * l + 1];
+
+    if (maybe[l][4] && !flipped[l][4]) begin
+      if (!visible) begin
+        optional_hidden++;
+      end else if (dac[2 * l] === other_even && dac[2 * l + 1] === other_odd) begin
+        optional_taken++;
+        word[l][4] = other;
+        flipped[l][4] = 1'b1;
+        clean_even = expect_old[2 * l];
+        clean_odd = expect_old[2 * l + 1];
+        expect_old[2 * l] = other_even;
+        expect_old[2 * l + 1] = other_odd;
+        other_even = clean_even;
+        other_odd = clean_odd;
+      end else begin
+        optional_skipped++;
+      end
+    end
+
+    if (flipped[l][4]) begin
+      inserted[l]++;
+      if (!visible)
+        hidden[l]++;
+      clean_even = other_even;
+      clean_odd = other_odd;
+    end else begin
+      clean_even = expect_old[2 * l];
+      clean_odd = expect_old[2 * l + 1];
+    end
+
+    if (dac[2 * l] === clean_even && dac[2 * l + 1] === clean_odd)
+      return;
+    seen[l]++;
+    if (!flipped[l][4] || dac[2 * l] !== expect_old[2 * l] || dac[2 * l + 1] !== expect_old[2 * l + 1])
+      return;
+    for (int j = 0; j < 48; j++) begin
+      positions[j] = dac[2 * l][8 * j +: 8] !== clean_even[8 * j +: 8];
+      positions[48 + j] = dac[2 * l + 1][8 * j +: 8] !== clean_odd[8 * j +: 8];
+    end
+    if ((positions & ~window) != 0)
+      fail($sformatf("edge %0d lane %0d: error in samples %h {odd, even}, outside %h", cycle, l, positions, window));
+    reached |= positions;
+  endfunction
+
   function automatic void report_partition(input int p);
     for (int j = 0; j < 48; j++)
       if (dac[p][8 * j +: 8] !== expect_old[p][8 * j +: 8]) begin
--- a/tb/txffe_tb.sv
+++ b/tb/txffe_tb.sv
@@ -90,6 +90,7 @@
   bit check_ack_timing;
   bit check_fwd_clk;
   int unsigned last_c3;
+  int errors_asked;
 
   logic [27:0] taps[64];
   logic [27:0] tap_sets[192];
@@ -202,6 +203,10 @@
     last_c3 = board.cycle + 3;
     if (we && track && mirrored(addr))
       board.post_write(last_c3, addr, data);
+    if (we && track && addr == A_ERR_INSERT) begin
+      board.post_error(last_c3, data[3:0], 0);
+      errors_asked += $countones(data[3:0]);
+    end
   endtask
 
   // k counts reg_clk edges from R0 to the one that raised reg_ack. Only register accesses have an
@@ -935,7 +940,7 @@
     expect_errors(0, "memory accesses");
 
     // unmapped addresses
-    unmapped = '{14'h0009, 14'h000F, 14'h0012, 14'h0013, 14'h001E, 14'h001F, 14'h0020, 14'h03FF, 14'h0440,
+    unmapped = '{14'h000A, 14'h000F, 14'h0012, 14'h0013, 14'h001E, 14'h001F, 14'h0020, 14'h03FF, 14'h0440,
                  14'h07FF, 14'h0A00, 14'h1FFF, 14'h2006, 14'h2007, 14'h27FF, 14'h3FFF};
     unmapped.push_back(14'($urandom_range(14'h3FF, 14'h21)));
     unmapped.push_back(14'($urandom_range(14'h1FFF, 14'hA00)));
@@ -2101,6 +2106,347 @@
     xcheck_watch = 0;
   endtask
 
+  // error insertion
+  localparam int ERR_ROWS = 2;
+  localparam int ERR_TAPS = 8;
+
+  logic [63:0] err_cases[2 * 64 + 1];
+  logic [191:0] err_words[64 * CASE_WORDS];
+  logic [383:0] err_out[2 * 64 * CASE_WORDS];
+  logic [95:0] err_window[4];
+  int cut_acked;
+  int cut_again;
+  int cut_twice;
+
+  // the model's runs with errors, on the tables of tap set 0 of lane 0
+  task automatic check_error_vectors();
+    lane_state_t state;
+    logic [191:0] run[CASE_WORDS];
+    logic [191:0] previous;
+    logic [191:0] next;
+    table_t entries;
+    int pass_errors;
+    pass_errors = errors;
+    for (int e = 0; e < ENTRIES; e++)
+      entries[e] = signed_field(32'(set_entries[e]), 10);
+    for (int c = 0; c < int'(err_cases[0]); c++) begin
+      state = lane_start(err_cases[2 * c + 1][31:0], err_cases[2 * c + 1][62:32]);
+      for (int w = 0; w < CASE_WORDS; w++) begin
+        run[w] = reference::lane_word(state, rows[state.row]);
+        if (err_cases[2 * c + 2][w])
+          run[w] = invert_symbol(run[w]);
+        if (run[w] !== err_words[c * CASE_WORDS + w])
+          fail($sformatf("reference error case %0d word %0d differs from the model", c, w));
+      end
+      for (int w = 0; w < CASE_WORDS; w++) begin
+        previous = w == 0 ? '0 : run[w - 1];
+        next = w == CASE_WORDS - 1 ? '0 : run[w + 1];
+        for (int odd = 0; odd < 2; odd++)
+          if (reference::partition_samples(entries, ERR_TAPS, previous, run[w], next, odd[0])
+              !== err_out[2 * (c * CASE_WORDS + w) + odd])
+            fail($sformatf("reference error case %0d word %0d partition %0d differs from the model", c, w, odd));
+      end
+    end
+    if (errors == pass_errors)
+      $display("reference agrees with the model's error vectors");
+  endtask
+
+  task automatic insert_errors(input logic [31:0] value);
+    write(A_ERR_INSERT, value);
+  endtask
+
+  // ERR_INSERT reads 0, neither access sets ERROR.unmapped, bits 31:4 insert nothing, and the
+  // addresses beside it stay unmapped
+  task automatic error_register();
+    logic [31:0] data;
+    bit acked;
+    logic [13:0] beside[3] = '{14'h000A, 14'h0029, 14'h1009};
+    transfer(0, A_ERR_INSERT, '1, data, acked);
+    if (!acked || data !== 0)
+      fail($sformatf("ERR_INSERT read gives %h (acknowledged %0d)", data, acked));
+    expect_errors(0, "ERR_INSERT read");
+    insert_errors(32'hFFFF_FFF0);
+    insert_errors(32'h0);
+    expect_read(A_ERR_INSERT, '1, 0, "ERR_INSERT after a write");
+    expect_errors(0, "ERR_INSERT write");
+    foreach (beside[i]) begin
+      write(beside[i], 32'hF);
+      expect_errors(7'h20, "write beside ERR_INSERT");
+    end
+  endtask
+
+  // Four model cases a round, one a lane: errors in running lanes, twice in a row on one lane, in a
+  // mix of running and stopped lanes, and in idle words.
+  task automatic error_sources();
+    int count;
+    int c;
+    count = int'(err_cases[0]);
+    for (int r = 0; r < ERR_ROWS; r++)
+      write_row(0, r, rows[r]);
+    for (int round = 0; round < count / 4; round++) begin
+      for (int l = 0; l < 4; l++) begin
+        c = 4 * round + l;
+        configure_lane(l, err_cases[2 * c + 1][31:0], err_cases[2 * c + 1][62:32]);
+      end
+      start_lanes(4'hF);
+      insert_errors(32'hF);
+      insert_errors(32'(1 << (round % 4)));
+      insert_errors(32'(1 << (round % 4)));
+      start_lanes(round % 2 ? 4'h5 : 4'hA);
+      insert_errors(32'hF);
+      start_lanes(4'h0);
+      insert_errors(32'(round + 1));
+    end
+  endtask
+
+  // An ERR_INSERT write with reg_rst_n asserted after edge R0 + delay. With reg_ack before A3 it was
+  // carried out once, on its C3. Otherwise it may have been carried out on its C3, and it is taken again
+  // on E5, so each lane named takes one error or two.
+  task automatic error_cut_by_reg_reset(input int delay, input logic [3:0] lanes);
+    logic [31:0] rdata;
+    bit acked;
+    int k;
+    int unsigned r0;
+    int unsigned base;
+    int unsigned at;
+    int taken;
+    int resolved;
+    string what;
+    what = $sformatf("an ERR_INSERT write with reg_rst_n asserted after R0 + %0d (reg_clk %0d ps)", delay, reg_ps);
+    taken = board.optional_taken;
+    resolved = board.optional_taken + board.optional_skipped;
+
+    @(negedge reg_clk);
+    watch_acks();
+    reg_we = 1;
+    reg_addr = A_ERR_INSERT;
+    reg_wdata = {28'b0, lanes};
+    reg_req = 1;
+    r0 = reg_edge + 1;
+    fork
+      finish(rdata, acked, k, 80);
+      begin
+        @(posedge reg_clk);
+        board.post_error(board.cycle + 3, lanes, 1);
+      end
+      begin
+        wait_edge(r0 + delay - 1);
+        @(posedge reg_clk);
+        #(jitter(reg_ps / 2));
+        reg_rst_n = 0;
+        base = reg_edge;
+        wait_edge(base + 8);
+        #(jitter(reg_ps / 4));
+        reg_rst_n = 1;
+
+        // E5 is edge base + 13
+        wait_edge(base + 12);
+        @(posedge reg_clk);
+        if (reg_req) begin
+          board.post_error(board.cycle + 3, lanes, 0);
+          errors_asked += $countones(lanes);
+        end
+      end
+    join
+    wait_edge(base + 19);
+    wait_core(12);
+
+    at = single_ack(what);
+    foreach (ack_high[i])
+      if (ack_high[i] >= base + 3 && ack_high[i] < base + 13) begin
+        fail($sformatf("reg_ack high on %s for %s", edge_name(ack_high[i], base), what));
+        break;
+      end
+    taken = board.optional_taken - taken;
+    errors_asked += taken;
+    if (at == 0)
+      fail($sformatf("no reg_ack for %s", what));
+    else if (at <= base + 2 && taken != $countones(lanes))
+      fail($sformatf("%s, acknowledged on %s, put no error on %0d of its lanes", what, edge_name(at, base),
+                     $countones(lanes) - taken));
+    else if (at > base + 2 && at != ack_edge_from(base + 13))
+      fail($sformatf("reg_ack on %s for %s, expected %s", edge_name(at, base), what,
+                     edge_name(ack_edge_from(base + 13), base)));
+    if (taken != 0 && taken != $countones(lanes))
+      fail($sformatf("%s put an error on %0d of its %0d lanes", what, taken, $countones(lanes)));
+    if (board.optional_taken + board.optional_skipped != resolved + $countones(lanes))
+      fail($sformatf("%s: the first access could not be told from the bus", what));
+    if (at > base + 2) begin
+      cut_again++;
+      cut_twice += taken != 0;
+    end else begin
+      cut_acked++;
+    end
+  endtask
+
+  // An ERR_INSERT write raised while reg_rst_n is asserted (first 5, seen first on A5) or after E4
+  // (first 13), which E5 takes. It is carried out on its count from E5.
+  task automatic error_after_reg_reset(input int first, input logic [3:0] lanes);
+    logic [31:0] rdata;
+    bit acked;
+    int k;
+    int unsigned base;
+    int unsigned at;
+    string what;
+    what = $sformatf("an ERR_INSERT write first seen on %s (reg_clk %0d ps)", edge_name(first, 0), reg_ps);
+    @(negedge reg_clk);
+    watch_acks();
+    @(posedge reg_clk);
+    #(jitter(reg_ps / 4));
+    reg_rst_n = 0;
+    base = reg_edge;
+    fork
+      begin
+        wait_edge(base + 8);
+        #(jitter(reg_ps / 4));
+        reg_rst_n = 1;
+      end
+      begin
+        wait_edge(base + first - 1);
+        reg_we = 1;
+        reg_addr = A_ERR_INSERT;
+        reg_wdata = {28'b0, lanes};
+        reg_req = 1;
+        wait_edge(base + 12);
+        @(posedge reg_clk);
+        board.post_error(board.cycle + 3, lanes, 0);
+        errors_asked += $countones(lanes);
+        finish(rdata, acked, k, 80);
+      end
+    join
+    at = single_ack(what);
+    check_first_ack(at, base + 13, base, 0, what);
+  endtask
+
+  // The core reset clears every table, so the bus stays at 128 and these errors cannot be seen on
+  // it. The accesses are checked by their acknowledge, and the pulse by the bus once the tables are
+  // loaded again.
+  task automatic error_around_core_reset();
+    logic [31:0] rdata;
+    bit acked;
+    int k;
+    string what;
+    what = "an ERR_INSERT write held through core_rst_n";
+    @(posedge core_clk);
+    assert_core_reset();
+    wait_core(4);
+    @(negedge reg_clk);
+    watch_acks();
+    reg_we = 1;
+    reg_addr = A_ERR_INSERT;
+    reg_wdata = 32'hF;
+    reg_req = 1;
+    fork
+      finish(rdata, acked, k, 600);
+      begin
+        wait_core(12 + $urandom_range(8));
+        #(jitter(period_ps));
+        release_core_reset();
+      end
+      while (!core_rst_n) begin
+        @(posedge reg_clk);
+        if (reg_ack && !core_rst_n)
+          fail({"reg_ack while the core is in reset, for ", what});
+      end
+    join
+    if (single_ack(what) == 0)
+      fail({"no reg_ack for ", what});
+
+    what = "an ERR_INSERT write in the first cycle after core_rst_n";
+    @(posedge core_clk);
+    assert_core_reset();
+    wait_core(16);
+    release_core_reset();
+    @(negedge reg_clk);
+    watch_acks();
+    reg_we = 1;
+    reg_addr = A_ERR_INSERT;
+    reg_wdata = 32'hF;
+    reg_req = 1;
+    finish(rdata, acked, k, 400);
+    if (single_ack(what) == 0)
+      fail({"no reg_ack for ", what});
+    expect_errors(0, "ERR_INSERT around core_rst_n");
+  endtask
+
+  task automatic error_lanes();
+    configure_lane(0, lane_cfg(6, 0, 1, 1, ERR_ROWS, 0), 0);
+    configure_lane(1, lane_cfg(0, 0, 0, 1, 1, 0), 31'h11);
+    configure_lane(2, lane_cfg(5, 1, 1, 1, 1, 0), 31'h2345);
+    configure_lane(3, lane_cfg(2, 1, 0, 0, 1, 0), 31'h7F0F);
+  endtask
+
+  task automatic test_errinsert();
+    int masks[5] = '{1, 3, 6, 12, 15};
+    int asked;
+    int inserted;
+    int seen;
+    int hidden;
+    $readmemh("tests/cases/err_cases.hex", err_cases);
+    $readmemh("tests/cases/err_words.hex", err_words);
+    $readmemh("tests/cases/err_out.hex", err_out);
+    $readmemh("tests/cases/err_window.hex", err_window);
+    check_error_vectors();
+    if (num_taps >= 5 && num_taps <= 8)
+      board.window = err_window[num_taps - 5];
+    board.reached = 0;
+    errors_asked = 0;
+    cut_acked = 0;
+    cut_again = 0;
+    cut_twice = 0;
+    tables_everywhere(0);
+
+    error_register();
+    error_sources();
+
+    // reg_rst_n alone, lanes running
+    error_lanes();
+    start_lanes(4'hF);
+    for (int delay = 0; delay <= 8; delay++)
+      error_cut_by_reg_reset(delay, 4'(masks[delay % 5]));
+    error_after_reg_reset(5, 4'h9);
+    error_after_reg_reset(13, 4'h6);
+    insert_errors(32'hF);
+
+    // core_rst_n, then the tables again and errors in running and stopped lanes
+    error_around_core_reset();
+    error_lanes();
+    load(4'hF);
+    commit();
+    start_lanes(4'h3);
+    wait_core(40);
+    insert_errors(32'hF);
+    start_lanes(4'h0);
+    wait_core(12);
+
+    asked = errors_asked;
+    inserted = 0;
+    seen = 0;
+    hidden = 0;
+    for (int l = 0; l < 4; l++) begin
+      inserted += board.inserted[l];
+      seen += board.seen[l];
+      hidden += board.hidden[l];
+      if (board.seen[l] != board.inserted[l] - board.hidden[l])
+        fail($sformatf("lane %0d: %0d errors on the bus, expected %0d", l, board.seen[l],
+                       board.inserted[l] - board.hidden[l]));
+    end
+    $display("error insertion: %0d errors asked, %0d inserted, %0d seen on the bus, %0d hidden by the tables",
+             asked, inserted, seen, hidden);
+    $display("error insertion: cut writes %0d acknowledged before A3, %0d taken again on E5, %0d carried out twice",
+             cut_acked, cut_again, cut_twice);
+    $display("error insertion: samples {odd, even} reached %h of %h", board.reached, board.window);
+    if (inserted != asked)
+      fail($sformatf("%0d errors inserted, expected %0d", inserted, asked));
+    if (hidden != 0)
+      fail($sformatf("%0d errors left no sample changed", hidden));
+    if (board.reached != board.window)
+      fail($sformatf("errors reached samples %h, the model %h", board.reached, board.window));
+    if (reg_ps < period_ps && cut_twice == 0)
+      fail("no ERR_INSERT write cut by reg_rst_n was carried out twice");
+    expect_errors(0, "error insertion");
+  endtask
+
   // run
   initial begin
     errors = 0;
@@ -2143,8 +2489,14 @@
       "frontedges": test_frontedges();
       "minreset": test_minreset();
       "xcheck": test_xcheck();
+      "errinsert": begin
+        bring_up();
+        test_errinsert();
+      end
       default: fail({"unknown test ", test});
     endcase
+    if (test != "errinsert" && $test$plusargs("errinsert"))
+      test_errinsert();
 
     wait_core(20);
     if (board.errors > 0)
--- a/tb/txffe_tb_pkg.sv
+++ b/tb/txffe_tb_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [13:0] A_CAP_CTRL = 14'h0006;
   localparam logic [13:0] A_ADAPT_CTRL = 14'h0007;
   localparam logic [13:0] A_PASS_COUNT = 14'h0008;
+  localparam logic [13:0] A_ERR_INSERT = 14'h0009;
   localparam logic [13:0] A_LANE_CFG = 14'h0010;
   localparam logic [13:0] A_LANE_SEED = 14'h0011;
   localparam logic [13:0] A_TAP = 14'h0400;
@@ -32,6 +33,9 @@
   localparam int E_UNMAPPED = 5;
   localparam int E_PASS_ABORTED = 6;
 
+  // the lane word symbol that ERR_INSERT inverts
+  localparam int ERR_SYMBOL = 1;
+
   typedef int table_t[ENTRIES];
 
   typedef struct {
@@ -84,6 +88,11 @@
     return word[2 * i +: 2];
   endfunction
 
+  // level s becomes 3 - s
+  function automatic logic [191:0] invert_symbol(input logic [191:0] word);
+    return word ^ (192'(3) << (2 * ERR_SYMBOL));
+  endfunction
+
   function automatic logic [31:0] lane_cfg(input int source, input bit q, input bit gray_on, input bit precode,
                                            input int rows, input int level);
     return {14'b0, 2'(level), 8'(rows - 1), 1'b0, precode, gray_on, q, 1'b0, 3'(source)};
