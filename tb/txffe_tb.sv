module txffe_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import txffe_tb_pkg::*;

  logic core_clk = 0;
  logic cap_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic cap_rst_n = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [13:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic cap_valid;
  logic [15:0] cap_data;
  logic scan_en = 0;
  logic [5:0] scan_in = 0;
  logic [5:0] scan_out;
  logic [383:0] dac0_data, dac1_data, dac2_data, dac3_data, dac4_data, dac5_data, dac6_data, dac7_data;
  logic fwd_clk0, fwd_clk1, fwd_clk2, fwd_clk3, fwd_clk4, fwd_clk5, fwd_clk6, fwd_clk7;

  wire [7:0][383:0] dac = {dac7_data, dac6_data, dac5_data, dac4_data, dac3_data, dac2_data, dac1_data, dac0_data};
  wire [7:0] fwd_clk = {fwd_clk7, fwd_clk6, fwd_clk5, fwd_clk4, fwd_clk3, fwd_clk2, fwd_clk1, fwd_clk0};

  txffe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cap_rst_n(cap_rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_clk(reg_clk),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cap_clk(cap_clk),
    .cap_valid(cap_valid),
    .cap_data(cap_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dac0_data(dac0_data),
    .dac1_data(dac1_data),
    .dac2_data(dac2_data),
    .dac3_data(dac3_data),
    .dac4_data(dac4_data),
    .dac5_data(dac5_data),
    .dac6_data(dac6_data),
    .dac7_data(dac7_data),
    .fwd_clk0(fwd_clk0),
    .fwd_clk1(fwd_clk1),
    .fwd_clk2(fwd_clk2),
    .fwd_clk3(fwd_clk3),
    .fwd_clk4(fwd_clk4),
    .fwd_clk5(fwd_clk5),
    .fwd_clk6(fwd_clk6),
    .fwd_clk7(fwd_clk7)
  );

  txffe_scoreboard board (
    .core_clk(core_clk),
    .dac(dac)
  );

  txffe_cap_source capture (
    .cap_clk(cap_clk),
    .cap_valid(cap_valid),
    .cap_data(cap_data)
  );

  string test;
  int seed;
  int errors;
  real period_ns;
  real reg_ns;
  real cap_ns;
  longint period_ps;
  longint reg_ps;
  int unsigned fwd_hold_until;
  longint phase_ps;
  int num_taps;
  bit track;
  bit check_ack_timing;
  bit check_fwd_clk;
  int unsigned last_c3;

  logic [27:0] taps[64];
  logic [27:0] tap_sets[192];
  logic [9:0] set_entries[12 * ENTRIES];
  logic [191:0] rows[256];
  logic [63:0] lane_cases[64];
  logic [191:0] lane_words[64 * CASE_WORDS];
  logic [9:0] fir_entries[8 * ENTRIES];
  logic [191:0] fir_words[FIR_WORDS];
  logic [383:0] fir_out[64];
  logic [31:0] adapt_in[3 * 18];
  logic [27:0] adapt_out[3 * 4 * 16];

  // clocks
  // Edges of the three clocks fall on whole, half and quarter picoseconds, so no two ever coincide and
  // every crossing resolves the same way in any simulator.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.903;
    period_ps = longint'(period_ns * 1000.0);
    phase_ps = 1234;
    #(real'(phase_ps) / 1000.0);
    forever begin
      core_clk = 1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 0;
      #(real'(period_ps - period_ps / 2) / 1000.0);
    end
  end

  // reg_clk and cap_clk run faster than their own rate in some runs, to shorten them. reg_ps may also
  // change during a run, and takes effect from the next half period.
  initial begin
    if (!$value$plusargs("reg_ns=%f", reg_ns))
      reg_ns = 10.0;
    reg_ps = longint'(reg_ns * 1000.0);
    #0.0005;
    forever begin
      #(real'(reg_ps / 2) / 1000.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    if (!$value$plusargs("cap_ns=%f", cap_ns))
      cap_ns = 4.0;
    #0.70025;
    forever begin
      cap_clk = 1;
      #(cap_ns / 2.0);
      cap_clk = 0;
      #(cap_ns / 2.0);
    end
  end

  // forwarded clocks follow core_clk
  always @(posedge core_clk) begin
    #(real'(period_ps / 4) / 1000.0);
    if (check_fwd_clk && board.cycle > fwd_hold_until && fwd_clk !== 8'hFF)
      fail($sformatf("fwd_clk %b low in the high phase of core_clk", fwd_clk));
  end

  always @(negedge core_clk) begin
    #(real'(period_ps / 4) / 1000.0);
    if (check_fwd_clk && board.cycle > fwd_hold_until && fwd_clk !== 8'h00)
      fail($sformatf("fwd_clk %b high in the low phase of core_clk", fwd_clk));
  end

  function automatic void fail(input string text);
    errors++;
    if (errors < 40)
      $display("%0t ERROR %s", $realtime, text);
  endfunction

  // the time goes through a real variable, because Verilator takes $realtime inside a cast as $time
  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  // a random delay under one period that lands off every clock edge
  function automatic real jitter(input longint period);
    return real'($urandom_range(32'(period - 1))) / 1000.0 + 0.0002;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_cap(input int cycles);
    repeat (cycles) @(posedge cap_clk);
  endtask

  // register port
  function automatic bit mirrored(input logic [13:0] addr);
    return addr == A_CONTROL || (addr >= 14'h10 && addr < 14'h20 && !addr[1]);
  endfunction

  task automatic raise(input bit we, input logic [13:0] addr, input logic [31:0] data);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
    @(posedge reg_clk);
    last_c3 = board.cycle + 3;
    if (we && track && mirrored(addr))
      board.post_write(last_c3, addr, data);
  endtask

  // k counts reg_clk edges from R0 to the one that raised reg_ack. Only register accesses have an
  // exact count, since memory accesses wait for their SRAM.
  task automatic finish(output logic [31:0] rdata, output bit acked, output int k, input int limit);
    acked = 0;
    for (k = 0; k < limit; k++) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        acked = 1;
        break;
      end
    end
    rdata = reg_rdata;
    reg_req = 0;
    for (int i = 0; i < limit && reg_ack; i++)
      @(negedge reg_clk);
    if (reg_ack)
      fail("reg_ack stays high after the request fell");
  endtask

  function automatic int ack_edges(input longint r0);
    longint period;
    longint c3;
    period = 1000 * period_ps;
    c3 = 1000 * phase_ps + ((r0 - 1000 * phase_ps) / period + 3) * period;
    return int'((c3 - r0) / (1000 * reg_ps)) + 2;
  endfunction

  task automatic transfer(input bit we, input logic [13:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                          output bit acked, input int limit = 400);
    longint r0;
    int k;
    int expect_k;
    @(negedge reg_clk);
    while (reg_ack)
      @(negedge reg_clk);
    raise(we, addr, data);
    r0 = now_fs();
    expect_k = ack_edges(r0);
    finish(rdata, acked, k, limit);
    if (acked && check_ack_timing && addr < A_TAP && k != expect_k)
      fail($sformatf("access to %h acknowledged %0d reg_clk edges after R0, expected %0d", addr, k, expect_k));
  endtask

  task automatic write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    transfer(1, addr, data, rdata, acked);
    if (!acked)
      fail($sformatf("write %h got no acknowledge", addr));
  endtask

  task automatic read(input logic [13:0] addr, output logic [31:0] data);
    bit acked;
    transfer(0, addr, 0, data, acked);
    if (!acked)
      fail($sformatf("read %h got no acknowledge", addr));
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read %h gives %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic expect_errors(input logic [6:0] bits, input string what);
    logic [31:0] data;
    read(A_ERROR, data);
    if (data !== {25'b0, bits})
      fail($sformatf("%s: ERROR is %h, expected %h", what, data, bits));
    if (data != 0)
      write(A_ERROR, data);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             input int limit = 300);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      read(A_STATUS, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS stays %h, waiting for %h under mask %h", what, data, value, mask));
  endtask

  // lanes and tables
  task automatic configure_lane(input int lane, input logic [31:0] cfg, input logic [30:0] lane_seed);
    write(A_LANE_CFG + 14'(4 * lane), cfg);
    write(A_LANE_SEED + 14'(4 * lane), {1'b0, lane_seed});
  endtask

  task automatic write_tap(input int index, input logic [27:0] value);
    taps[index] = value;
    write(A_TAP + 14'(index), {4'b0, value});
  endtask

  task automatic write_taps(input int lane, input int set);
    for (int w = 0; w < 16; w++)
      write_tap(16 * lane + w, tap_sets[16 * (4 * set + lane) + w]);
  endtask

  function automatic table_t lane_tables(input int lane);
    logic [27:0] words[16];
    for (int w = 0; w < 16; w++)
      words[w] = taps[16 * lane + w];
    return reference::build_tables(words);
  endfunction

  task automatic load(input logic [3:0] lanes, input bit hold = 0);
    for (int l = 0; l < 4; l++)
      if (lanes[l])
        board.load_lane(l, lane_tables(l));
    write(A_TBL_CTRL, {22'b0, hold, 5'b0, lanes});
  endtask

  task automatic wait_tables_idle();
    wait_status(32'h700, 0, "table builder idle");
  endtask

  task automatic commit(input bit require_seen = 1);
    board.expect_commit();
    write(A_TBL_CTRL, 32'h100);
    wait_tables_idle();
    wait_core(16);
    if (!board.close_commit() && require_seen)
      fail("commit did not reach the bus");
  endtask

  task automatic start_lanes(input logic [3:0] lanes);
    write(A_CONTROL, {28'b0, lanes});
  endtask

  task automatic write_row(input int lane, input int row, input logic [191:0] value);
    for (int q = 0; q < 6; q++)
      write(A_PATTERN + 14'(16'h800 * lane + 8 * row + q), value[32 * q +: 32]);
    board.pattern[lane][row] = value;
  endtask

  task automatic check_row(input int lane, input int row, input logic [191:0] value);
    for (int q = 0; q < 6; q++)
      expect_read(A_PATTERN + 14'(16'h800 * lane + 8 * row + q), '1, value[32 * q +: 32], "pattern readback");
  endtask

  task automatic tables_everywhere(input int set);
    for (int l = 0; l < 4; l++)
      write_taps(l, set);
    load(4'hF);
    commit();
  endtask

  // resets
  // the forwarded clocks stop while the partitions are in reset
  function automatic void assert_core_reset();
    core_rst_n = 0;
    board.core_reset(12);
    fwd_hold_until = '1;
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1;
    fwd_hold_until = board.cycle + 24;
  endfunction

  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(jitter(period_ps));
    assert_core_reset();
    wait_core(cycles);
    #(jitter(period_ps));
    release_core_reset();
    wait_core(8);
  endtask

  task automatic pulse_cap_reset(input int cycles);
    @(posedge cap_clk);
    #(jitter(longint'(cap_ns * 1000.0)));
    cap_rst_n = 0;
    wait_cap(cycles);
    #(jitter(longint'(cap_ns * 1000.0)));
    cap_rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge reg_clk);
    #(jitter(reg_ps));
    reg_rst_n = 0;
    wait_reg(cycles);
    #(jitter(reg_ps));
    reg_rst_n = 1;
    wait_reg(6);
  endtask

  // capture
  function automatic logic [31:0] cap_control(input int lane, input int spacing, input int cursor);
    return {6'b0, 10'(cursor), 8'b0, 4'(spacing), 2'b0, 2'(lane)};
  endfunction

  task automatic start_capture(input logic [31:0] control, input bit pass);
    capture.stop();
    write(A_CAP_CTRL, control | 32'h1000_0000 | {2'b0, pass, 29'b0});
  endtask

  // the capture side sees arm within a few cap_clk cycles, so samples sent after 40 are the first stored
  task automatic stream_capture(input int set, input int extra, input int gaps);
    wait_cap(40);
    capture.begin_stream(set * CAPTURE_SAMPLES, CAPTURE_SAMPLES + extra, gaps);
    capture.wait_sent(CAPTURE_SAMPLES + extra);
  endtask

  task automatic check_capture(input int words);
    int m;
    for (int i = 0; i < words; i++) begin
      m = i == 0 ? 0 : i == 1 ? 511 : $urandom_range(511);
      expect_read(A_CAPTURE + 14'(m), '1, {capture.sample(2 * m + 1), capture.sample(2 * m)}, "capture memory");
    end
  endtask

  task automatic release_capture(input logic [31:0] control);
    write(A_CAP_CTRL, control | 32'h4000_0000);
    wait_status(32'h1800, 0, "capture released");
  endtask

  task automatic fresh_capture(input int set, input int words);
    logic [31:0] control;
    control = cap_control(0, 1, 0);
    wait_status(32'h1800, 0, "capture idle before a fresh capture");
    start_capture(control, 0);
    stream_capture(set, 40, 30);
    wait_status(32'h1800, 32'h1000, "capture done");
    check_capture(words);
    release_capture(control);
  endtask

  function automatic void expected_pass(input int lane, input logic [31:0] control, input int step,
                                        output logic [27:0] words[16]);
    int index;
    for (int w = 0; w < 16; w++)
      words[w] = taps[16 * lane + w];
    for (int k = 0; k < num_taps; k++)
      if (words[k][26]) begin
        index = (int'(control[25:16]) + (k - 2) * int'(control[7:4])) & (CAPTURE_SAMPLES - 1);
        words[k] = adapt_word(words[k], capture.sample(index), step);
      end
  endfunction

  // vectors from the model
  task automatic check_vectors();
    lane_state_t state;
    logic [191:0] got;
    logic [191:0] previous;
    logic [27:0] words[16];
    table_t entries;
    int n;
    int pass_errors;
    pass_errors = errors;

    for (int c = 0; c < int'(lane_cases[0]); c++) begin
      state = lane_start(lane_cases[c + 1][31:0], lane_cases[c + 1][62:32]);
      for (int w = 0; w < CASE_WORDS; w++) begin
        got = reference::lane_word(state, rows[state.row]);
        if (got !== lane_words[c * CASE_WORDS + w])
          fail($sformatf("reference lane case %0d word %0d differs from the model", c, w));
      end
    end

    for (int c = 0; c < 8; c++) begin
      for (int e = 0; e < ENTRIES; e++)
        entries[e] = signed_field(32'(fir_entries[c * ENTRIES + e]), 10);
      for (int t = 0; t < FIR_WORDS - 1; t++) begin
        previous = t == 0 ? '0 : fir_words[t - 1];
        for (int odd = 0; odd < 2; odd++)
          if (reference::partition_samples(entries, 5 + c / 2, previous, fir_words[t], fir_words[t + 1], odd[0])
              !== fir_out[8 * c + 2 * t + odd])
            fail($sformatf("reference FIR case %0d word %0d partition %0d differs from the model", c, t, odd));
      end
    end

    for (int s = 0; s < 12; s++) begin
      for (int w = 0; w < 16; w++)
        words[w] = tap_sets[16 * s + w];
      entries = reference::build_tables(words);
      for (int e = 0; e < ENTRIES; e++)
        if (entries[e] != signed_field(32'(set_entries[s * ENTRIES + e]), 10))
          fail($sformatf("reference table set %0d entry %0d differs from the model", s, e));
    end

    for (int c = 0; c < 3; c++)
      for (int nt = 5; nt < 9; nt++) begin
        capture.base = int'(adapt_in[18 * c + 1][8]) * CAPTURE_SAMPLES;
        for (int w = 0; w < 16; w++)
          words[w] = adapt_in[18 * c + 2 + w][27:0];
        for (int k = 0; k < nt; k++)
          if (words[k][26]) begin
            n = (int'(adapt_in[18 * c][25:16]) + (k - 2) * int'(adapt_in[18 * c][7:4])) & (CAPTURE_SAMPLES - 1);
            words[k] = adapt_word(words[k], capture.sample(n), int'(adapt_in[18 * c + 1][3:0]));
          end
        for (int w = 0; w < 16; w++)
          if (words[w] !== adapt_out[16 * (4 * c + nt - 5) + w])
            fail($sformatf("reference adapter case %0d with %0d taps, word %0d differs from the model", c, nt, w));
      end
    capture.base = 0;
    if (errors == pass_errors)
      $display("reference agrees with the model vectors");
  endtask

  // bring-up from reset
  task automatic bring_up();
    logic [31:0] data;
    wait_core(24);
    wait_reg(2);
    fork
      begin
        #(jitter(reg_ps));
        release_core_reset();
      end
      begin
        #(jitter(reg_ps));
        cap_rst_n = 1;
      end
      begin
        #(jitter(reg_ps));
        reg_rst_n = 1;
      end
    join
    board.enabled = 1;
    wait_reg(6);
    check_fwd_clk = 1;
    expect_read(A_ID, '1, 32'h5458_4645, "ID");
    read(A_CONFIG, data);
    num_taps = int'(data[3:0]);
    board.num_taps = num_taps;
    if (num_taps < 5 || num_taps > 8 || data[31:4] != 28'h2)
      fail($sformatf("CONFIG reads %h", data));
  endtask

  // sustained workload
  task automatic test_workload();
    int highest;
    int lowest;
    int rate;
    int slowest;
    bring_up();
    configure_lane(0, lane_cases[48][31:0], lane_cases[48][62:32]);
    for (int l = 1; l < 4; l++)
      configure_lane(l, lane_cfg(5, 1, 1, 1, 1, 0), 31'($urandom));
    tables_everywhere(0);
    board.measure = 4'hF;
    start_lanes(4'hF);
    wait_core(4000);

    highest = 0;
    lowest = 1 << 30;
    for (int p = 0; p < 8; p++) begin
      if (board.latency[p] < 0)
        fail($sformatf("dac%0d never left the idle value", p));
      highest = board.latency[p] > highest ? board.latency[p] : highest;
      lowest = board.latency[p] < lowest ? board.latency[p] : lowest;
    end
    slowest = 96;
    for (int l = 0; l < 4; l++) begin
      rate = board.expected[l] == 0 ? 0 : int'(96 * board.delivered[l] / board.expected[l]);
      slowest = rate < slowest ? rate : slowest;
    end
    $display("FIGURE symbols_per_cycle %0d", slowest);
    $display("FIGURE latency_cycles %0d", highest);
    $display("FIGURE latency_spread_cycles %0d", highest - lowest);
    if (highest > 11 || highest != lowest)
      fail($sformatf("latency %0d to %0d cycles", lowest, highest));
    if (slowest != 96)
      fail($sformatf("%0d symbols per lane per cycle", slowest));
    board.measure = 0;
    start_lanes(0);
    wait_core(20);
  endtask

  // every source and form
  task automatic test_sources();
    int count;
    int c;
    logic [31:0] cfg;
    bring_up();
    tables_everywhere(0);
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 3; r++)
        write_row(l, r, rows[r]);

    count = int'(lane_cases[0]);
    c = 0;
    while (c < count) begin
      for (int l = 0; l < 4; l++) begin
        while (c < count && lane_cases[c + 1][15:8] == 8'hFF)
          c++;
        if (c < count)
          configure_lane(l, lane_cases[c + 1][31:0], lane_cases[c + 1][62:32]);
        else
          configure_lane(l, lane_cfg(7, 0, 0, 1, 1, l), 0);
        c++;
      end
      start_lanes(4'hF);
      wait_core(150);
      start_lanes(0);
      wait_core(8);
    end

    // staggered starts, a configuration write while running, a restart
    for (int l = 0; l < 4; l++)
      configure_lane(l, lane_cfg(l, 1, 1, 1, 1, 0), 31'($urandom));
    for (int l = 0; l < 4; l++)
      start_lanes(4'((1 << (l + 1)) - 1));
    write(A_LANE_CFG, lane_cfg(6, 0, 1, 1, 3, 0));
    write(A_LANE_CFG + 14'd4, lane_cfg(1, 1, 0, 1, 1, 0));
    write(A_LANE_SEED + 14'd4, 32'h0);
    wait_core(100);
    start_lanes(4'hC);
    start_lanes(4'hF);
    wait_core(150);
    start_lanes(0);

    repeat (4) begin
      for (int l = 0; l < 4; l++) begin
        cfg = lane_cfg($urandom_range(7), 1'($urandom), 1'($urandom), 1'($urandom), $urandom_range(3, 1),
                       $urandom_range(3));
        configure_lane(l, cfg, $urandom_range(7) == 0 ? 31'h0 : 31'($urandom));
      end
      start_lanes(4'hF);
      wait_core(120);
      start_lanes(0);
      wait_core(8);
    end
  endtask

  // user patterns of 1 to 256 rows, and access to a running lane
  task automatic test_patterns();
    logic [191:0] value;
    bring_up();
    tables_everywhere(1);
    for (int r = 0; r < 256; r++)
      write_row(1, r, rows[r]);
    write_row(0, 0, rows[77]);
    for (int r = 0; r < 3; r++)
      write_row(2, r, rows[200 + r]);
    for (int r = 0; r < 2; r++)
      write_row(3, r, rows[r ^ 8'h55]);
    check_row(1, 0, rows[0]);
    check_row(1, 128, rows[128]);
    check_row(1, 255, rows[255]);
    check_row(0, 0, rows[77]);
    expect_errors(0, "pattern memory access to stopped lanes");

    configure_lane(0, lane_cfg(6, 0, 1, 1, 1, 0), 0);
    configure_lane(1, lane_cfg(6, 0, 1, 1, 256, 0), 0);
    configure_lane(2, lane_cfg(6, 0, 0, 1, 3, 0), 0);
    configure_lane(3, lane_cfg(6, 0, 1, 0, 2, 0), 0);
    start_lanes(4'hF);

    // running lane: write dropped, read 0, error set
    value = ~rows[5];
    write(A_PATTERN + 14'h800 + 14'd40, value[31:0]);
    write(A_PATTERN + 14'h800 + 14'd41, value[63:32]);
    expect_read(A_PATTERN + 14'h800 + 14'd40, '1, 0, "pattern read of a running lane");
    expect_errors(7'h01, "pattern memory access to a running lane");
    wait_core(300);

    // a stopped lane beside running ones
    start_lanes(4'h7);
    write_row(3, 0, rows[9]);
    write_row(3, 1, rows[10]);
    expect_errors(0, "pattern memory access to a stopped lane");
    start_lanes(4'hF);
    wait_core(600);
    start_lanes(0);
    check_row(1, 5, rows[5]);
    check_row(3, 1, rows[10]);
  endtask

  // loads and commits
  task automatic test_tables();
    logic [31:0] data;
    bring_up();
    configure_lane(0, lane_cfg(5, 1, 1, 1, 1, 0), 31'h1357);
    configure_lane(1, lane_cfg(1, 0, 0, 0, 1, 0), 31'h0AB);
    configure_lane(2, lane_cfg(3, 1, 1, 0, 1, 0), 31'h2468);
    configure_lane(3, lane_cfg(4, 1, 0, 1, 1, 0), 31'h7FFF);
    for (int l = 0; l < 4; l++)
      write_taps(l, 0);

    // commit refused while lane 3 has no valid shadow
    load(4'h7);
    wait_tables_idle();
    expect_read(A_STATUS, 32'hF0, 32'h70, "shadow valid bits after three loads");
    write(A_TBL_CTRL, 32'h100);
    wait_tables_idle();
    wait_core(20);
    expect_errors(7'h04, "commit with an invalid shadow");
    load(4'h8);
    commit();
    start_lanes(4'hF);

    // load and commit in traffic
    write_taps(1, 1);
    load(4'h2);
    commit();

    // commit requested while the loads run
    for (int l = 0; l < 4; l++)
      if (l != 1)
        write_taps(l, 1);
    load(4'hD);
    commit();

    // loads and commit in one write
    for (int l = 0; l < 4; l++) begin
      write_taps(l, 2);
      board.load_lane(l, lane_tables(l));
    end
    board.expect_commit();
    write(A_TBL_CTRL, 32'h10F);
    wait_tables_idle();
    wait_core(16);
    if (!board.close_commit())
      fail("loads with a commit in one write did not reach the bus");

    // hold, then clearing hold serves the waiting request
    write_taps(0, 0);
    write_taps(1, 0);
    load(4'h3, 1);
    write(A_TBL_CTRL, 32'h300);
    wait_status(32'h500, 0, "loads under hold");
    wait_core(100);
    expect_read(A_STATUS, 32'h2F0, 32'h2F0, "commit pending under hold");
    expect_read(A_TBL_CTRL, 32'h30F, 32'h300, "hold with a pending commit");
    board.expect_commit();
    write(A_TBL_CTRL, 32'h0);
    wait_tables_idle();
    wait_core(16);
    if (!board.close_commit())
      fail("clearing hold did not commit the group");

    // hold released by a commit request
    write_taps(2, 0);
    write_taps(3, 2);
    load(4'hC, 1);
    wait_status(32'h500, 0, "loads under hold");
    wait_core(60);
    commit();
    expect_read(A_TBL_CTRL, '1, 0, "TBL_CTRL after the group commit");

    // a load requested again while it runs
    write_taps(1, 2);
    load(4'h2);
    load(4'h2);
    commit();

    // core reset while the loads run, after the request has completed
    write_taps(2, 1);
    for (int l = 0; l < 4; l++)
      board.load_lane(l, lane_tables(l));
    write(A_TBL_CTRL, 32'hF);
    read(A_STATUS, data);
    if (data[8] !== 1'b1)
      fail($sformatf("STATUS %h shows no load running", data));
    pulse_core_reset(16 + $urandom_range(4));
    wait_status(32'h1800, 0, "capture side released after a core reset");
    expect_read(A_STATUS, '1, 0, "STATUS after a core reset during a load");
    write(A_TBL_CTRL, 32'h100);
    wait_core(40);
    expect_errors(7'h04, "commit after a core reset");
    tap_write_in_core_reset(5, taps[5] ^ 28'h5A5A5A5);
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'(i), '1, {4'b0, taps[i]}, "tap memory after a core reset");

    configure_lane(0, lane_cfg(2, 1, 1, 1, 1, 0), 31'h55);
    configure_lane(1, lane_cfg(0, 0, 0, 1, 1, 0), 31'h7F);
    configure_lane(2, lane_cfg(5, 1, 0, 0, 1, 0), 31'h1);
    configure_lane(3, lane_cfg(7, 0, 0, 1, 1, 2), 31'h0);
    start_lanes(4'hF);
    load(4'hF);
    commit();
    wait_core(200);
  endtask

  // every register and memory
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    logic [13:0] unmapped[$];
    int row;
    bring_up();

    // reset values
    expect_read(A_CONTROL, '1, 0, "CONTROL reset");
    expect_read(A_STATUS, '1, 0, "STATUS reset");
    expect_read(A_ERROR, '1, 0, "ERROR reset");
    expect_read(A_TBL_CTRL, '1, 0, "TBL_CTRL reset");
    expect_read(A_CAP_CTRL, '1, 0, "CAP_CTRL reset");
    expect_read(A_ADAPT_CTRL, '1, 0, "ADAPT_CTRL reset");
    expect_read(A_PASS_COUNT, '1, 0, "PASS_COUNT reset");
    for (int l = 0; l < 4; l++) begin
      expect_read(A_LANE_CFG + 14'(4 * l), '1, 0, "LANE_CFG reset");
      expect_read(A_LANE_SEED + 14'(4 * l), '1, 32'h7FFF_FFFF, "LANE_SEED reset");
    end

    // read-write fields
    for (int i = 0; i < 3; i++) begin
      for (int l = 0; l < 4; l++) begin
        value = i == 0 ? '1 : $urandom;
        write(A_LANE_CFG + 14'(4 * l), value);
        expect_read(A_LANE_CFG + 14'(4 * l), '1, value & 32'h3FF77, "LANE_CFG");
        value = i == 0 ? '1 : $urandom;
        write(A_LANE_SEED + 14'(4 * l), value);
        expect_read(A_LANE_SEED + 14'(4 * l), '1, value & 32'h7FFF_FFFF, "LANE_SEED");
      end
      value = i == 0 ? '1 : $urandom;
      write(A_ADAPT_CTRL, value);
      expect_read(A_ADAPT_CTRL, '1, value & 32'hF0F, "ADAPT_CTRL");
      value = (i == 0 ? '1 : $urandom) & 32'h0FFF_FFFF;
      write(A_CAP_CTRL, value);
      expect_read(A_CAP_CTRL, 32'h8FFF_FFFF, value & 32'h03FF_00F3, "CAP_CTRL");
    end
    write(A_ADAPT_CTRL, 0);
    write(A_CONTROL, 32'hFFFF_FFF5);
    expect_read(A_CONTROL, '1, 32'h5, "CONTROL");
    expect_read(A_STATUS, 32'hF, 32'h5, "STATUS run bits");
    write(A_CONTROL, 0);
    write(A_TBL_CTRL, 32'h200);
    expect_read(A_TBL_CTRL, '1, 32'h200, "TBL_CTRL hold");
    write(A_TBL_CTRL, 0);
    expect_read(A_TBL_CTRL, '1, 0, "TBL_CTRL hold cleared");

    // read-only registers ignore writes
    write(A_ID, '1);
    write(A_CONFIG, '1);
    write(A_STATUS, '1);
    write(A_PASS_COUNT, '1);
    expect_read(A_ID, '1, 32'h5458_4645, "ID after a write");
    expect_read(A_CONFIG, '1, {24'b0, 4'h2, 4'(num_taps)}, "CONFIG after a write");
    expect_read(A_STATUS, '1, 0, "STATUS after a write");
    expect_read(A_PASS_COUNT, '1, 0, "PASS_COUNT after a write");
    expect_errors(0, "register accesses");

    // tap memory
    for (int i = 0; i < 64; i++)
      write_tap(i, 28'($urandom));
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'(i), '1, {4'b0, taps[i]}, "tap memory");

    // pattern memory
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < 3; i++) begin
        row = i == 0 ? 0 : i == 1 ? 255 : $urandom_range(254, 1);
        write_row(l, row, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        check_row(l, row, board.pattern[l][row]);
      end
    expect_errors(0, "memory accesses");

    // unmapped addresses
    unmapped = '{14'h0009, 14'h000F, 14'h0012, 14'h0013, 14'h001E, 14'h001F, 14'h0020, 14'h03FF, 14'h0440,
                 14'h07FF, 14'h0A00, 14'h1FFF, 14'h2006, 14'h2007, 14'h27FF, 14'h3FFF};
    unmapped.push_back(14'($urandom_range(14'h3FF, 14'h21)));
    unmapped.push_back(14'($urandom_range(14'h1FFF, 14'hA00)));
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], '1, 0, "unmapped read");
      expect_errors(7'h20, "unmapped read");
      write(unmapped[i], '1);
      expect_errors(7'h20, "unmapped write");
    end
    expect_read(A_LANE_CFG, '1, 32'h3FF77 & board.cfg[0], "LANE_CFG beside an unmapped write");
    expect_read(A_LANE_SEED, '1, 32'h7FFF_FFFF & board.seed[0], "LANE_SEED beside an unmapped write");
    check_row(0, 0, board.pattern[0][0]);
    check_row(0, 255, board.pattern[0][255]);

    // error bits one by one, cleared singly
    start_lanes(4'h1);
    expect_read(A_PATTERN + 14'd3, '1, 0, "pattern read of a running lane");
    write(A_PATTERN + 14'd2, 32'h1234_5678);
    write(A_PATTERN + 14'd3, 32'h9ABC_DEF0);
    expect_errors(7'h01, "pattern access to a running lane");
    start_lanes(4'h0);
    check_row(0, 0, board.pattern[0][0]);
    write(A_ADAPT_CTRL, 32'h301);
    write(A_TAP + 14'd3, {4'b0, ~taps[3]});
    expect_errors(7'h02, "tap write to an adapting lane");
    expect_read(A_TAP + 14'd3, '1, {4'b0, taps[3]}, "refused tap write");
    write_tap(16 + 3, ~taps[16 + 3]);
    expect_read(A_TAP + 14'd19, '1, {4'b0, taps[19]}, "tap write beside an adapting lane");
    expect_errors(0, "tap write to another lane");
    write(A_ADAPT_CTRL, 0);
    write(A_TBL_CTRL, 32'h100);
    wait_core(40);
    expect_errors(7'h04, "commit with invalid shadows");
    read(A_CAPTURE + 14'd5, data);
    expect_errors(7'h08, "capture read with no capture done");
    write(A_CAP_CTRL, cap_control(0, 1, 0) | 32'h3000_0000);
    expect_errors(7'h10, "pass start on a lane without its adapter");
    read(A_CAPTURE, data);
    read(14'h0030, data);
    write(A_ERROR, 32'h20);
    expect_errors(7'h08, "single error bit cleared");

    // capture states and the whole capture memory
    start_capture(cap_control(2, 3, 100), 0);
    expect_read(A_STATUS, 32'h1800, 32'h0800, "capture armed");
    write(A_CAP_CTRL, cap_control(2, 3, 100) | 32'h1000_0000);
    expect_errors(7'h10, "capture start while armed");
    write(A_CAP_CTRL, cap_control(2, 3, 100) | 32'h4000_0000);
    expect_read(A_STATUS, 32'h1800, 32'h0800, "release while armed is ignored");
    stream_capture(0, 300, 25);
    wait_status(32'h1800, 32'h1000, "capture done");
    write(A_CAP_CTRL, cap_control(2, 3, 100) | 32'h1000_0000);
    expect_errors(7'h10, "capture start while done");
    for (int m = 0; m < 512; m += 4) begin
      int word;
      word = m + $urandom_range(3);
      expect_read(A_CAPTURE + 14'(word), '1, {capture.sample(2 * word + 1), capture.sample(2 * word)},
                  "capture memory");
    end
    write(A_CAPTURE, '1);
    release_capture(cap_control(2, 3, 100));
    read(A_CAPTURE + 14'd7, data);
    expect_errors(7'h08, "capture read after release and capture write");

    // capture side reset as seen in the core
    fork
      begin
        @(posedge cap_clk);
        cap_rst_n = 0;
        wait_cap(40);
        cap_rst_n = 1;
      end
      begin
        wait_cap(20);
        expect_read(A_STATUS, 32'h4000, 32'h4000, "capture side in reset");
      end
    join
    wait_cap(20);
    wait_status(32'h5800, 0, "capture side out of reset");

    // shadow valid and builder status
    load(4'hF);
    wait_tables_idle();
    expect_read(A_STATUS, '1, 32'hF0, "STATUS after four loads");
    expect_errors(0, "loads");
  endtask

  // pass of one model case; the lane keeps running
  task automatic adapter_pass(input int c, input bit hold_group);
    logic [31:0] control;
    logic [31:0] passes_before;
    logic [31:0] passes_after;
    logic [27:0] words[16];
    int lane;
    int step;
    int set;
    control = adapt_in[18 * c];
    step = int'(adapt_in[18 * c + 1][3:0]);
    set = int'(adapt_in[18 * c + 1][8]);
    lane = int'(control[1:0]);
    for (int w = 0; w < 16; w++)
      write_tap(16 * lane + w, adapt_in[18 * c + 2 + w][27:0]);
    load(4'(1 << lane));
    commit();
    if (hold_group) begin
      write_taps((lane + 1) % 4, 2);
      write_taps((lane + 2) % 4, 2);
      load(4'((1 << ((lane + 1) % 4)) | (1 << ((lane + 2) % 4))), 1);
    end

    write(A_ADAPT_CTRL, (1 << lane) | (step << 8));
    write(A_TAP + 14'(16 * lane + 4), {4'b0, ~taps[16 * lane + 4]});
    expect_errors(7'h02, "tap write while the lane adapts");
    write_tap(16 * ((lane + 3) % 4) + 9, taps[16 * ((lane + 3) % 4) + 9] ^ 28'h5);
    expect_errors(0, "tap write to a lane that does not adapt");

    read(A_PASS_COUNT, passes_before);
    start_capture(control, 1);
    wait_cap(40);
    capture.begin_stream(set * CAPTURE_SAMPLES, CAPTURE_SAMPLES + 64, 10);
    expected_pass(lane, control, step, words);
    for (int w = 0; w < 16; w++) begin
      if (num_taps >= 5 && num_taps <= 8 && words[w] !== adapt_out[16 * (4 * c + num_taps - 5) + w])
        fail($sformatf("adapter case %0d word %0d: reference %h, model %h", c, w, words[w],
                       adapt_out[16 * (4 * c + num_taps - 5) + w]));
      taps[16 * lane + w] = words[w];
    end
    board.load_lane(lane, lane_tables(lane));
    if (!hold_group)
      board.expect_commit();
    capture.wait_sent(CAPTURE_SAMPLES + 64);
    wait_status(32'h3800, 0, "adapter pass");
    read(A_PASS_COUNT, passes_after);
    if (passes_after[8 * lane +: 8] != passes_before[8 * lane +: 8] + 8'd1)
      fail($sformatf("PASS_COUNT %h after %h", passes_after, passes_before));
    if (hold_group) begin
      wait_status(32'h500, 0, "loads under hold");
      wait_core(80);
      expect_read(A_STATUS, 32'h200, 32'h200, "adapter commit waits under hold");
      commit();
    end else begin
      wait_tables_idle();
      wait_core(16);
      if (!board.close_commit())
        fail("adapter commit did not reach the bus");
    end
    for (int w = 0; w < 16; w++)
      expect_read(A_TAP + 14'(16 * lane + w), '1, {4'b0, taps[16 * lane + w]}, "taps after a pass");
    write(A_ADAPT_CTRL, 0);
    expect_errors(0, "adapter pass");
  endtask

  // taps after an interrupted pass: every updated tap holds its old or new weight, in tap order
  task automatic check_interrupted_pass(input int lane, input logic [27:0] original[64], input logic [27:0] full[16],
                                        input int others, output int updated);
    logic [31:0] data;
    bit stopped;
    updated = 0;
    stopped = 0;
    for (int w = 0; w < 16; w++) begin
      read(A_TAP + 14'(16 * lane + w), data);
      if (data[27:0] === full[w] && full[w] !== original[16 * lane + w]) begin
        if (stopped)
          fail($sformatf("tap %0d updated after an earlier tap was not", w));
        updated++;
      end else if (data[27:0] === original[16 * lane + w]) begin
        if (full[w] !== original[16 * lane + w])
          stopped = 1;
      end else begin
        fail($sformatf("tap word %0d of lane %0d is %h, neither %h nor %h", w, lane, data[27:0],
                       original[16 * lane + w], full[w]));
      end
      taps[16 * lane + w] = data[27:0];
    end
    for (int i = 0; i < others; i++) begin
      int index;
      index = others >= 48 ? i + (i >= 16 * lane ? 16 : 0) : $urandom_range(63);
      if (index / 16 == lane || index > 63)
        continue;
      expect_read(A_TAP + 14'(index), '1, {4'b0, original[index]}, "tap word beside an interrupted pass");
    end
  endtask

  // capture, adapter passes, and resets around them
  task automatic test_capture();
    logic [31:0] control;
    logic [31:0] data;
    logic [27:0] original[64];
    logic [27:0] full[16];
    int updated;
    bring_up();
    for (int l = 0; l < 4; l++)
      configure_lane(l, lane_cfg(5 - l, 1, 1, l % 2, 1, 0), 31'($urandom));
    tables_everywhere(0);
    start_lanes(4'hF);

    // capture without a pass
    control = cap_control(3, 2, 17);
    start_capture(control, 0);
    expect_read(A_STATUS, 32'h3800, 32'h0800, "capture armed");
    stream_capture(1, 200, 40);
    wait_status(32'h1800, 32'h1000, "capture done");
    check_capture(16);
    release_capture(control);

    for (int c = 0; c < 3; c++)
      adapter_pass(c, 0);

    // hold over a group while an adapter asks for its commit
    adapter_pass(0, 1);

    // cap_rst_n alone during a capture, with and without a pass
    for (int pass = 0; pass < 2; pass++) begin
      control = cap_control(2, 8, 100);
      write(A_ADAPT_CTRL, pass ? 32'h304 : 32'h0);
      start_capture(control, pass[0]);
      wait_cap(40);
      capture.begin_stream(0, CAPTURE_SAMPLES, 0);
      capture.wait_sent($urandom_range(900, 100));
      pulse_cap_reset(8 + $urandom_range(3));
      capture.stop();
      wait_status(32'h3800, 0, "capture abandoned after cap_rst_n");
      read(A_ERROR, data);
      if (data[5:0] != 0)
        fail($sformatf("ERROR %h after cap_rst_n during a capture", data));
      write(A_ERROR, data);
      write(A_ADAPT_CTRL, 0);
      fresh_capture(1, 16);
    end

    // cap_rst_n alone during the adapter's reads
    for (int w = 0; w < 16; w++)
      write_tap(16 * 2 + w, adapt_in[2 + w][27:0]);
    load(4'h4);
    commit();
    original = taps;
    control = adapt_in[0];
    write(A_ADAPT_CTRL, 32'h304);
    read(A_PASS_COUNT, data);
    start_capture(control, 1);
    stream_capture(0, 0, 0);
    expected_pass(2, control, 3, full);
    wait_core($urandom_range(24, 4));
    pulse_cap_reset(8);
    wait_status(32'h3800, 0, "pass after cap_rst_n");
    write(A_ADAPT_CTRL, 0);
    check_interrupted_pass(2, original, full, 6, updated);
    begin
      logic [31:0] count;
      logic [31:0] error;
      read(A_PASS_COUNT, count);
      read(A_ERROR, error);
      if (count[23:16] == data[23:16] && !error[E_PASS_ABORTED])
        fail("pass cut short by cap_rst_n without ERROR.pass_aborted");
      if (count[23:16] != data[23:16] && error[E_PASS_ABORTED])
        fail("completed pass reported as aborted");
      $display("pass under cap_rst_n: %0d taps updated, %s", updated,
               count[23:16] != data[23:16] ? "completed" : "aborted");
      write(A_ERROR, error);
    end
    board.load_lane(2, lane_tables(2));
    load(4'h4);
    commit(0);
    fresh_capture(0, 16);

    // core_rst_n alone during a capture
    start_capture(cap_control(1, 2, 3), 0);
    wait_cap(40);
    capture.begin_stream(CAPTURE_SAMPLES, CAPTURE_SAMPLES, 0);
    capture.wait_sent($urandom_range(900, 100));
    pulse_core_reset(16 + $urandom_range(4));
    capture.stop();
    wait_reg(2);
    fresh_capture(0, 32);
    expect_errors(0, "capture after a core reset");
  endtask

  // reset in the middle of an adapter pass, swept over the pass
  task automatic test_writeback();
    logic [31:0] control;
    logic [27:0] original[64];
    logic [27:0] full[16];
    int updated;
    int complete;
    int partial;
    bring_up();
    for (int l = 0; l < 4; l++)
      write_taps(l, 1);
    for (int w = 0; w < 16; w++)
      write_tap(16 + w, adapt_in[18 + 2 + w][27:0]);
    original = taps;
    control = adapt_in[18];
    complete = 0;
    partial = 0;
    for (int offset = 4; offset < 50; offset += 6) begin
      write(A_ADAPT_CTRL, 32'hF02);
      start_capture(control, 1);
      stream_capture(1, 0, 0);
      expected_pass(1, control, 15, full);
      wait_core(offset);
      if (offset % 2 == 0) begin
        track = 0;
        pulse_core_reset(16);
        wait_reg(2);
      end else begin
        pulse_cap_reset(8);
        wait_status(32'h3800, 0, "pass after cap_rst_n");
        write(A_ADAPT_CTRL, 0);
      end
      check_interrupted_pass(1, original, full, offset == 4 || offset == 46 ? 64 : 8, updated);
      if (updated > 0 && updated < 7)
        partial++;
      if (taps[16 +: 8] == full[0 +: 8])
        complete++;
      write(A_ERROR, '1);
      for (int w = 0; w < 16; w++)
        if (taps[16 + w] !== original[16 + w])
          write_tap(16 + w, original[16 + w]);
      track = 1;
      wait_status(32'h1800, 0, "capture idle");
    end
    $display("reset during a pass: %0d of 8 complete, %0d cut between taps", complete, partial);
    if (partial == 0)
      fail("no reset landed between two tap updates");
  endtask

  // first access after reg_rst_n: taken with its effect, or not taken without one
  task automatic access_after_reg_reset();
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    int k;
    read(A_CAP_CTRL, old);
    value = cap_control($urandom_range(3), $urandom_range(15), $urandom_range(1023));
    pulse_reg_reset(8);
    @(negedge reg_clk);
    reg_we = 1;
    reg_addr = A_CAP_CTRL;
    reg_wdata = value;
    reg_req = 1;
    finish(rdata, acked, k, 40);
    wait_reg(4);
    expect_read(A_CAP_CTRL, '1, acked ? value : old, acked ? "access taken after reg_rst_n" :
                                                            "access refused after reg_rst_n");
  endtask

  task automatic reg_reset_in_transfer(input int k);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] data;
    read(A_CAP_CTRL, old);
    value = cap_control($urandom_range(3), $urandom_range(15), $urandom_range(1023));
    @(negedge reg_clk);
    reg_we = 1;
    reg_addr = A_CAP_CTRL;
    reg_wdata = value;
    reg_req = 1;
    repeat (k) @(negedge reg_clk);
    #(jitter(reg_ps));
    reg_rst_n = 0;
    // the front end's synchronous reset acts on the third reg_clk edge
    wait_reg(3);
    for (int i = 3; i < 8; i++) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail($sformatf("reg_ack while reg_rst_n is asserted (cycle %0d)", k));
    end
    @(negedge reg_clk);
    reg_rst_n = 1;
    for (int i = 0; i < 10; i++) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail($sformatf("request held through reg_rst_n taken (cycle %0d)", k));
    end
    reg_req = 0;
    wait_reg(2);
    read(A_CAP_CTRL, data);
    if (data !== old && data !== value)
      fail($sformatf("CAP_CTRL %h after reg_rst_n in a transfer, neither %h nor %h", data, old, value));
  endtask

  task automatic core_reset_in_transfer(input int k);
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    int edges;
    value = cap_control($urandom_range(3), $urandom_range(15), $urandom_range(1023));
    track = 0;
    @(negedge reg_clk);
    raise(1, A_CAP_CTRL, value);
    fork
      finish(rdata, acked, edges, 600);
      begin
        wait_core(k);
        pulse_core_reset(16);
      end
    join
    if (!acked)
      fail($sformatf("no acknowledge for a transfer cut by core_rst_n (cycle %0d)", k));
    wait_reg(2);
    read(A_CAP_CTRL, rdata);
    if (rdata !== value && rdata !== 0)
      fail($sformatf("CAP_CTRL %h after core_rst_n in a transfer, neither %h nor 0", rdata, value));
    track = 1;
  endtask

  // the reset ends 4 core edges after release and the idle tap memory is granted on the next, so with
  // one edge of margin the acknowledge rises by the second reg_clk edge after 7 core cycles
  task automatic tap_write_in_core_reset(input int index, input logic [27:0] value);
    logic [31:0] rdata;
    bit acked;
    int k;
    longint released;
    longint seen;
    @(posedge core_clk);
    assert_core_reset();
    wait_core(4);
    @(negedge reg_clk);
    raise(1, A_TAP + 14'(index), {4'b0, value});
    taps[index] = value;
    wait_core(16);
    #(jitter(period_ps));
    release_core_reset();
    released = now_fs();
    for (int i = 0; i < 400 && reg_ack !== 1'b1; i++)
      @(negedge reg_clk);
    seen = now_fs();
    if (seen - released > 1000 * (7 * period_ps + 2 * reg_ps + reg_ps / 2))
      fail($sformatf("tap write raised during core_rst_n acknowledged %0d ps after the release", (seen - released) / 1000));
    finish(rdata, acked, k, 400);
    if (!acked)
      fail("tap write raised during core_rst_n got no acknowledge");
    wait_core(8);
    expect_read(A_TAP + 14'(index), '1, {4'b0, value}, "tap write carried out after core_rst_n");
  endtask

  // lanes and tables again after a core reset, which keeps the memories
  task automatic resume_lanes();
    configure_lane(0, lane_cfg(5, 1, 1, 1, 1, 0), 31'h4321);
    configure_lane(1, lane_cfg(2, 1, 0, 1, 1, 0), 31'h1FFF);
    configure_lane(2, lane_cfg(1, 0, 0, 0, 1, 0), 31'h3);
    configure_lane(3, lane_cfg(6, 0, 1, 1, 4, 0), 0);
    load(4'hF);
    commit();
    start_lanes(4'hF);
  endtask

  // lanes run on the cleared tables, so every sample stays 128
  task automatic idle_tables_lanes();
    configure_lane(0, lane_cfg(5, 1, 1, 1, 1, 0), 31'($urandom));
    configure_lane(2, lane_cfg(0, 0, 0, 1, 1, 0), 31'($urandom));
    start_lanes(4'h5);
  endtask

  task automatic running_lanes();
    for (int r = 0; r < 4; r++)
      write_row(3, r, rows[100 + r]);
    for (int l = 0; l < 4; l++)
      write_taps(l, 0);
    resume_lanes();
  endtask

  // each reset alone in traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    int k;
    bring_up();
    running_lanes();

    // reg_rst_n
    wait_core($urandom_range(200, 20));
    pulse_reg_reset(8 + $urandom_range(4));
    access_after_reg_reset();
    for (int c = 0; c < 8; c++)
      reg_reset_in_transfer(c);
    expect_errors(0, "reg_rst_n in traffic");

    // cap_rst_n, then a capture started at once
    pulse_cap_reset(8 + $urandom_range(4));
    write(A_CAP_CTRL, cap_control(0, 1, 0) | 32'h1000_0000);
    read(A_ERROR, value);
    if (value[E_START_REFUSED]) begin
      write(A_ERROR, value);
      fresh_capture(0, 16);
    end else begin
      stream_capture(0, 20, 0);
      wait_status(32'h1800, 32'h1000, "capture started after cap_rst_n");
      check_capture(16);
      release_capture(cap_control(0, 1, 0));
    end
    wait_core(100);

    // core_rst_n, with a request raised during the reset and one in the first cycle after
    track = 0;
    value = lane_cfg(3, 1, 1, 0, 1, 0);
    @(posedge core_clk);
    assert_core_reset();
    wait_core(4);
    @(negedge reg_clk);
    raise(1, A_LANE_CFG + 14'd4, value);
    fork
      finish(rdata, acked, k, 600);
      begin
        wait_core(12 + $urandom_range(8));
        release_core_reset();
      end
      begin
        while (core_rst_n) @(posedge core_clk);
        while (!core_rst_n) begin
          @(posedge reg_clk);
          if (reg_ack)
            fail("acknowledge while the core is in reset");
        end
      end
    join
    if (!acked)
      fail("request raised during core_rst_n got no acknowledge");
    expect_read(A_LANE_CFG + 14'd4, '1, value, "write carried out after core_rst_n");

    @(posedge core_clk);
    assert_core_reset();
    wait_core(16);
    release_core_reset();
    @(negedge reg_clk);
    reg_we = 1;
    reg_addr = A_LANE_CFG;
    reg_wdata = value;
    reg_req = 1;
    finish(rdata, acked, k, 400);
    if (!acked)
      fail("access in the first cycle after core_rst_n got no acknowledge");
    expect_read(A_LANE_CFG, '1, value, "access in the first cycle after core_rst_n");
    wait_status(32'h1800, 0, "capture side released after core_rst_n");
    expect_read(A_STATUS, '1, 0, "STATUS after core_rst_n");
    for (int i = 0; i < 8; i++) begin
      int index;
      index = $urandom_range(63);
      expect_read(A_TAP + 14'(index), '1, {4'b0, taps[index]}, "tap memory after core_rst_n");
    end
    check_row(3, 2, rows[102]);

    for (int c = 0; c < 40; c += 3)
      core_reset_in_transfer(c);
    track = 1;

    resume_lanes();
    wait_core(300);
    expect_errors(0, "resets in traffic");
  endtask

  // reg_rst_n alone while a tap write waits for the memory
  int accept_lead;

  // the release falls on a falling reg_clk edge, so the count of edges to the first request taken is exact
  task automatic find_accept_lead();
    logic [31:0] rdata;
    bit acked;
    int k;
    accept_lead = 0;
    for (int lead = 1; lead <= 8 && accept_lead == 0; lead++) begin
      @(negedge reg_clk);
      reg_rst_n = 0;
      wait_reg(8);
      @(negedge reg_clk);
      reg_rst_n = 1;
      repeat (lead) @(negedge reg_clk);
      reg_we = 0;
      reg_addr = A_ID;
      reg_wdata = '1;
      reg_req = 1;
      finish(rdata, acked, k, 24);
      if (acked && rdata !== 32'h5458_4645)
        fail($sformatf("ID read %0d reg_clk cycles after reg_rst_n gives %h", lead, rdata));
      if (acked)
        accept_lead = lead;
      wait_reg(4);
    end
    if (accept_lead == 0)
      fail("no request taken within 8 reg_clk cycles of the release of reg_rst_n");
    $display("requests taken from reg_clk cycle %0d after the release of reg_rst_n", accept_lead);
  endtask

  // The builder reads lane 1 in a burst of 16 cycles from 67 core cycles after the load request's C3. A write
  // raised 64 cycles after that C3 reaches the core as the burst starts, and reg_rst_n is asserted delay falling
  // reg_clk edges after its R0.
  task automatic tap_write_cut_by_reg_reset(input int index, input int delay, output bit landed);
    logic [27:0] value;
    logic [31:0] rdata;
    bit acked;
    value = taps[index] ^ 28'($urandom_range(28'hFFF_FFFF, 1));

    write(A_TBL_CTRL, 32'hF);
    while (board.cycle < last_c3 + 64)
      @(posedge core_clk);
    @(negedge reg_clk);
    raise(1, A_TAP + 14'(index), {4'b0, value});

    repeat (delay) @(negedge reg_clk);
    reg_rst_n = 0;
    reg_req = 0;
    // the front end's synchronous reset acts on the third reg_clk edge
    for (int i = 1; i <= 8; i++) begin
      @(negedge reg_clk);
      if (i >= 3 && reg_ack)
        fail($sformatf("reg_ack while reg_rst_n is asserted (delay %0d, cycle %0d)", delay, i));
    end
    reg_rst_n = 1;
    repeat (accept_lead - 1) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail($sformatf("reg_ack for a tap write cut by reg_rst_n (delay %0d)", delay));
    end

    // The read carries data that differs from the write's in every bit. Its acknowledge has no exact count,
    // because the front end first waits for the core's acknowledge level to fall.
    check_ack_timing = 0;
    transfer(0, A_ID, ~{4'b0, value}, rdata, acked);
    check_ack_timing = 1;
    if (!acked)
      fail($sformatf("ID read after a tap write cut by reg_rst_n got no acknowledge (delay %0d)", delay));
    else if (rdata !== 32'h5458_4645)
      fail($sformatf("ID read after a tap write cut by reg_rst_n gives %h (delay %0d)", rdata, delay));

    read(A_TAP + 14'(index), rdata);
    landed = rdata === {4'b0, value};
    if (!landed && rdata !== {4'b0, taps[index]})
      fail($sformatf("tap word %0d is %h after a write cut by reg_rst_n, neither %h nor %h (delay %0d)", index,
                     rdata, taps[index], value, delay));
    taps[index] = rdata[27:0];
    wait_tables_idle();
  endtask

  task automatic test_frontreset();
    int delays[4] = '{6, 10, 14, 18};
    int landed;
    bit written;
    bring_up();
    for (int i = 0; i < 64; i++)
      write_tap(i, 28'($urandom));
    find_accept_lead();

    // one case a lane, with the reset later in the wait each time
    landed = 0;
    foreach (delays[i]) begin
      tap_write_cut_by_reg_reset(16 * i + $urandom_range(15), delays[i], written);
      landed += written;
    end
    $display("tap writes cut by reg_rst_n: %0d of %0d landed", landed, $size(delays));
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'(i), '1, {4'b0, taps[i]}, "tap memory after writes cut by reg_rst_n");
    expect_errors(0, "tap writes cut by reg_rst_n");
  endtask

  // requests on the reg_clk edges around a reset of the front end alone
  bit ack_forbidden;
  string ack_case;

  always @(negedge reg_clk)
    if (ack_forbidden && reg_ack)
      fail($sformatf("reg_ack for %s", ack_case));

  task automatic set_reg_period(input real ns);
    @(posedge reg_clk);
    reg_ps = longint'(ns * 1000.0);
    wait_reg(2);
  endtask

  task automatic raise_cap_write(input logic [31:0] value);
    reg_we = 1;
    reg_addr = A_CAP_CTRL;
    reg_wdata = value;
    reg_req = 1;
  endtask

  // asserted in the first half of a cycle, so the next rising edge is the first that the reset covers
  task automatic assert_reg_reset();
    wait_reg(1 + $urandom_range(2));
    #(jitter(reg_ps / 2));
    reg_rst_n = 0;
  endtask

  // released in the first half of a cycle, at least 8 reg_clk cycles after the assertion
  task automatic release_reg_reset();
    wait_reg(9);
    #(jitter(reg_ps / 2));
    reg_rst_n = 1;
  endtask

  // a write first seen on the given edge after the assertion, held through the release or lowered before it
  task automatic write_in_reg_reset(input int edge_number, input bit held);
    logic [31:0] old;
    logic [31:0] value;
    string how;
    read(A_CAP_CTRL, old);
    value = old ^ cap_control($urandom_range(3, 1), $urandom_range(15), $urandom_range(1023));
    how = "held";
    if (!held)
      how = "lowered";
    ack_case = $sformatf("a write raised on edge %0d after reg_rst_n asserted (%s, reg_clk %0d ps)", edge_number,
                         how, reg_ps);
    ack_forbidden = 1;
    assert_reg_reset();
    fork
      begin
        repeat (edge_number - 1) @(posedge reg_clk);
        @(negedge reg_clk);
        raise_cap_write(value);
        if (!held) begin
          wait_reg(2);
          @(negedge reg_clk);
          reg_req = 0;
        end
      end
      release_reg_reset();
    join
    wait_reg(12);
    @(negedge reg_clk);
    reg_req = 0;
    wait_reg(2);
    ack_forbidden = 0;
    expect_read(A_CAP_CTRL, '1, old, ack_case);
  endtask

  // A write raised in the given cycle after the release, which the edge that ends the cycle sees first.
  // Seen on edge 1 or 2 it counts as held through the reset. Seen on edge 3 or 4 it waits for edge 5.
  task automatic write_after_reg_release(input int cycle);
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] rdata;
    bit acked;
    int taken;
    int k;
    longint r0;
    read(A_CAP_CTRL, old);
    value = old ^ cap_control($urandom_range(3, 1), $urandom_range(15), $urandom_range(1023));
    ack_case = $sformatf("a write raised in cycle %0d after reg_rst_n released (reg_clk %0d ps)", cycle, reg_ps);
    assert_reg_reset();
    release_reg_reset();
    repeat (cycle - 1) @(posedge reg_clk);
    @(negedge reg_clk);
    raise_cap_write(value);

    if (cycle <= 2) begin
      ack_forbidden = 1;
      wait_reg(16);
      @(negedge reg_clk);
      reg_req = 0;
      wait_reg(2);
      ack_forbidden = 0;
      expect_read(A_CAP_CTRL, '1, old, ack_case);
    end else begin
      taken = cycle > 5 ? cycle : 5;
      repeat (taken - cycle + 1) @(posedge reg_clk);
      r0 = now_fs();
      finish(rdata, acked, k, 40);
      if (!acked)
        fail($sformatf("no reg_ack for %s", ack_case));
      else if (k != ack_edges(r0))
        fail($sformatf("reg_ack %0d reg_clk edges after edge %0d for %s, expected %0d", k, taken, ack_case,
                       ack_edges(r0)));
      expect_read(A_CAP_CTRL, '1, value, ack_case);
    end
  endtask

  task automatic front_edges();
    for (int edge_number = 1; edge_number <= 8; edge_number++)
      write_in_reg_reset(edge_number, 1);
    for (int edge_number = 1; edge_number <= 2; edge_number++)
      write_in_reg_reset(edge_number, 0);
    for (int cycle = 1; cycle <= 8; cycle++)
      write_after_reg_release(cycle);
  endtask

  // once with reg_clk slower than core_clk, then several times faster, at other phases of the two clocks
  task automatic test_frontedges();
    bring_up();
    idle_tables_lanes();
    set_reg_period(10.0);
    front_edges();
    set_reg_period(0.5);
    repeat (4)
      front_edges();
    expect_errors(0, "requests around reg_rst_n");
  endtask

  // one reset at its minimum length, offset core cycles after a step of the capture handshake:
  // the start (arm rising), the last sample (done rising) or the release (arm and done falling)
  task automatic handshake_reset(input int step, input int offset, input bit core, input logic [31:0] control,
                                 input int set);
    logic [31:0] rdata;
    bit acked;
    int k;
    wait_status(32'h1800, 0, "capture idle");
    if (step == 0) begin
      capture.stop();
      @(negedge reg_clk);
      raise(1, A_CAP_CTRL, control | 32'h1000_0000);
    end else begin
      start_capture(control, 0);
      stream_capture(set, 0, 0);
      if (step == 2) begin
        wait_status(32'h1800, 32'h1000, "capture done");
        check_capture(4);
        @(negedge reg_clk);
        raise(1, A_CAP_CTRL, control | 32'h4000_0000);
      end
    end
    fork
      if (step != 1)
        finish(rdata, acked, k, 600);
      begin
        if (step == 1)
          wait_core(offset);
        else
          while (board.cycle < last_c3 + offset)
            @(posedge core_clk);
        if (core) begin
          track = 0;
          pulse_core_reset(16);
        end else begin
          pulse_cap_reset(8);
        end
      end
    join
    capture.stop();
    wait_reg(2);
    track = 1;
    write(A_ERROR, '1);
    if (core)
      resume_lanes();
  endtask

  task automatic test_handshake();
    logic [31:0] control;
    int offsets[3] = '{0, 4, 10};
    bring_up();
    running_lanes();
    control = cap_control(0, 1, 0);
    foreach (offsets[i])
      for (int core = 0; core < 2; core++) begin
        handshake_reset(0, offsets[i], core[0], control, i % 2);
        handshake_reset(1, offsets[i], core[0], control, 1 - i % 2);
        handshake_reset(2, offsets[i], core[0], control, i % 2);
      end
    fresh_capture(1, 8);
  endtask

  // minimum-length resets from a random start, alone and together
  task automatic test_minreset();
    logic [31:0] data;
    bit acked;
    int k;
    // random port state through the first reset
    reg_we = 1'($urandom);
    reg_addr = 14'($urandom);
    reg_wdata = $urandom;
    reg_req = 1;
    capture.begin_stream($urandom_range(2047), 4000, 50);
    fork
      begin
        wait_core(16);
        #(jitter(period_ps));
        release_core_reset();
      end
      begin
        wait_cap(8);
        #(jitter(longint'(cap_ns * 1000.0)));
        cap_rst_n = 1;
      end
      begin
        wait_reg(8);
        #(jitter(reg_ps));
        reg_rst_n = 1;
      end
    join
    capture.stop();
    for (int i = 0; i < 12; i++) begin
      @(negedge reg_clk);
      if (reg_ack)
        fail("request held through the first reset was taken");
    end
    reg_req = 0;
    wait_reg(6);
    board.enabled = 1;
    check_fwd_clk = 1;
    expect_read(A_ID, '1, 32'h5458_4645, "ID");
    read(A_CONFIG, data);
    num_taps = int'(data[3:0]);
    board.num_taps = num_taps;
    expect_read(A_STATUS, '1, 0, "STATUS after the first reset");
    expect_read(A_ERROR, '1, 0, "ERROR after the first reset");
    expect_read(A_CONTROL, '1, 0, "CONTROL after the first reset");
    expect_read(A_TBL_CTRL, '1, 0, "TBL_CTRL after the first reset");
    expect_read(A_CAP_CTRL, '1, 0, "CAP_CTRL after the first reset");
    expect_read(A_ADAPT_CTRL, '1, 0, "ADAPT_CTRL after the first reset");
    expect_read(A_PASS_COUNT, '1, 0, "PASS_COUNT after the first reset");
    for (int l = 0; l < 4; l++) begin
      expect_read(A_LANE_CFG + 14'(4 * l), '1, 0, "LANE_CFG after the first reset");
      expect_read(A_LANE_SEED + 14'(4 * l), '1, 32'h7FFF_FFFF, "LANE_SEED after the first reset");
    end
    fresh_capture(0, 16);
    idle_tables_lanes();

    // each reset alone at its minimum length, at random moments
    repeat (3) begin
      wait_core($urandom_range(300, 10));
      case ($urandom_range(2))
        0: pulse_reg_reset(8);
        1: pulse_cap_reset(8);
        default: begin
          track = 0;
          pulse_core_reset(16);
          track = 1;
          idle_tables_lanes();
        end
      endcase
      wait_status(32'h7800, 0, "capture side idle after a reset");
      write(A_ERROR, '1);
    end

    // all three together, with a capture and a transfer in flight
    for (int round = 0; round < 2; round++) begin
      start_capture(cap_control(1, 1, 1), 0);
      wait_cap(40);
      capture.begin_stream(0, CAPTURE_SAMPLES, 20);
      capture.wait_sent($urandom_range(800, 10));
      track = 0;
      @(negedge reg_clk);
      reg_we = 1;
      reg_addr = A_CAP_CTRL;
      reg_wdata = $urandom & 32'h0FFF_FFFF;
      reg_req = 1;
      fork
        pulse_core_reset(16);
        begin
          #(jitter(20000));
          pulse_cap_reset(8);
        end
        begin
          #(jitter(20000));
          pulse_reg_reset(8);
        end
      join
      capture.stop();
      for (int i = 0; i < 4; i++)
        @(negedge reg_clk);
      reg_req = 0;
      wait_reg(4);
      track = 1;
      write(A_ERROR, '1);
      expect_read(A_STATUS, 32'h7FFF, 0, "STATUS after all resets");
      fresh_capture(round % 2, 8);
      idle_tables_lanes();
      wait_core(100);
    end
  endtask

  // short run for a four-state simulator: from the release of the last reset on, through the
  // bring-up, the table loads and a running lane, no control output may be unknown
  bit xcheck_watch;

  task automatic test_xcheck();
    xcheck_watch = 1;
    fork
      begin
        wait (core_rst_n === 1'b1 && cap_rst_n === 1'b1 && reg_rst_n === 1'b1);
        while (xcheck_watch) begin
          @(negedge core_clk);
          if ($isunknown(reg_ack) || $isunknown(reg_rdata) || $isunknown(fwd_clk) || $isunknown(scan_out))
            fail("control output unknown after reset");
        end
      end
    join_none
    bring_up();
    for (int i = 0; i < 40; i++) begin
      @(negedge core_clk);
      if ($isunknown(dac))
        fail("dac bus unknown after reset");
    end
    tables_everywhere(0);
    configure_lane(0, lane_cfg(5, 1, 1, 1, 1, 0), 31'h1);
    start_lanes(4'h1);
    wait_core(50);
    xcheck_watch = 0;
  endtask

  // run
  initial begin
    errors = 0;
    track = 1;
    check_ack_timing = 1;
    check_fwd_clk = 0;
    ack_forbidden = 0;
    fwd_hold_until = 0;
    num_taps = 7;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/tap_words.hex", tap_sets);
    $readmemh("tests/cases/tables.hex", set_entries);
    $readmemh("tests/cases/pattern.hex", rows);
    $readmemh("tests/cases/lane_cases.hex", lane_cases);
    $readmemh("tests/cases/lane_words.hex", lane_words);
    $readmemh("tests/cases/fir_tables.hex", fir_entries);
    $readmemh("tests/cases/fir_words.hex", fir_words);
    $readmemh("tests/cases/fir_out.hex", fir_out);
    $readmemh("tests/cases/adapt_in.hex", adapt_in);
    $readmemh("tests/cases/adapt_out.hex", adapt_out);
    for (int i = 0; i < 64; i++)
      taps[i] = 'x;
    #1;
    check_vectors();

    case (test)
      "workload": test_workload();
      "sources": test_sources();
      "patterns": test_patterns();
      "tables": test_tables();
      "registers": test_registers();
      "capture": test_capture();
      "writeback": test_writeback();
      "resets": test_resets();
      "handshake": test_handshake();
      "frontreset": test_frontreset();
      "frontedges": test_frontedges();
      "minreset": test_minreset();
      "xcheck": test_xcheck();
      default: fail({"unknown test ", test});
    endcase

    wait_core(20);
    if (board.errors > 0)
      $display("scoreboard: %0d mismatches", board.errors);
    errors += board.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL (watchdog)");
    $error("watchdog expired in test %s", test);
    $finish;
  end

endmodule
