module txffe_lp_tb;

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
  logic [191:0] rows[256];
  logic [31:0] adapt_in[3 * 18];
  logic [27:0] adapt_out[3 * 4 * 16];

  // run bits as last written, the pattern memory's staging register and the memory words written
  logic [3:0] running;
  logic [31:0] staging;
  logic [2:0] known[4][256];
  bit core_held;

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
    running = lanes;
  endtask

  task automatic write_row(input int lane, input int row, input logic [191:0] value);
    for (int q = 0; q < 6; q++)
      write_part(lane, row, q, value[32 * q +: 32]);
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
    core_held = 1;
    running = 0;
    staging = 0;
    board.core_reset(12);
    fwd_hold_until = '1;
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1;
    core_held = 0;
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


  // pattern memory parts, as the staging register pairs them
  task automatic write_part(input int lane, input int row, input int part, input logic [31:0] data);
    write(A_PATTERN + 14'(16'h800 * lane + 8 * row + part), data);
    if (running[lane])
      return;
    if (part % 2 == 0) begin
      staging = data;
    end else begin
      board.pattern[lane][row][64 * (part / 2) +: 64] = {data, staging};
      known[lane][row][part / 2] = 1'b1;
    end
  endtask

  task automatic check_part(input int lane, input int row, input int part, input string what);
    expect_read(A_PATTERN + 14'(16'h800 * lane + 8 * row + part), '1, board.pattern[lane][row][32 * part +: 32], what);
  endtask

  function automatic logic [191:0] random_row();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // reg_ack rises, and rises while the core is held in reset
  bit ack_before;
  int unsigned ack_rises;

  always @(negedge reg_clk) begin
    if (reg_ack === 1'b1 && !ack_before) begin
      ack_rises++;
      if (core_held)
        fail("reg_ack rose while the core is in reset");
    end
    ack_before = reg_ack === 1'b1;
  end

  // quiet windows, in which no memory or register group has work
  task automatic quiet_window(input int cycles);
    wait_core(64);
    wait_reg(4);
    @(negedge core_clk);
    gate_census_pkg::quiet = 1;
    gate_census_pkg::armed = 1;
    wait_core(cycles);
    @(negedge core_clk);
    gate_census_pkg::quiet = 0;
    gate_census_pkg::quiet_cycles += cycles;
  endtask

  function automatic bit in_partition(input string path);
    for (int i = 0; i + 6 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_half")
        return 1;
    return 0;
  endfunction

  // The gates that the quiet windows must find closed and open, by level. Closed at the top: the
  // 17 SRAM clock pins' gates and 11 register groups' gates; open: each lane's six PRBS generators
  // and its configuration registers, which a stopped lane loads every cycle (its stop and start work).
  // In each partition every gate is closed but the forwarded clock generator's, which runs whenever
  // the core clock does. The counts are the same for the RTL and the netlists, whose synthesis keeps
  // every gate (the four-state run counts 424 of them).
  localparam int SRAM_CLOCK_PINS = 12 + 2 * 2 + 1;
  localparam int TOP_CLOSED = SRAM_CLOCK_PINS + 11;
  localparam int TOP_OPEN = 4 * 7;
  localparam int HALF_CLOSED = 8 * 45;
  localparam int HALF_OPEN = 8 * 1;

  // Every gate closed through the quiet windows must also pass edges outside them after the first
  // window: the first access of its memory or group opens it.
  function automatic void census_verdict();
    int top_closed;
    int top_open;
    int half_closed;
    int half_open;
    int never_opened;
    int listed;
    bit list_all;
    top_closed = 0;
    top_open = 0;
    half_closed = 0;
    half_open = 0;
    never_opened = 0;
    listed = 0;
    list_all = $test$plusargs("census_list");
    foreach (gate_census_pkg::clock_edges[path]) begin
      bit closed;
      if (gate_census_pkg::clock_edges[path] == 0)
        continue;
      closed = gate_census_pkg::gated_edges[path] == 0;
      if (in_partition(path)) begin
        if (closed)
          half_closed++;
        else
          half_open++;
      end else if (closed) begin
        top_closed++;
      end else begin
        top_open++;
      end
      if (closed && gate_census_pkg::active_edges[path] == 0) begin
        never_opened++;
        fail($sformatf("gate census: closed in the quiet windows and never opened after them: %s", path));
      end
      if (!closed && !in_partition(path))
        listed++;
      if (list_all || (!closed && !in_partition(path) && listed <= 40))
        $display("gate census: %s in the quiet windows, %0d of %0d edges, %0d edges outside them: %s",
                 closed ? "closed" : "open", gate_census_pkg::gated_edges[path], gate_census_pkg::clock_edges[path],
                 gate_census_pkg::active_edges[path], path);
    end
    $display("gate census: %0d quiet core cycles; top gates %0d closed, %0d open; partition gates %0d closed, %0d open; %0d closed gates never opened after",
             gate_census_pkg::quiet_cycles, top_closed, top_open, half_closed, half_open, never_opened);
    if (top_closed != TOP_CLOSED || top_open != TOP_OPEN)
      fail($sformatf("gate census: top gates %0d closed and %0d open through the quiet windows, expected %0d and %0d",
                     top_closed, top_open, TOP_CLOSED, TOP_OPEN));
    if (half_closed != HALF_CLOSED || half_open != HALF_OPEN)
      fail($sformatf("gate census: partition gates %0d closed and %0d open through the quiet windows, expected %0d and %0d",
                     half_closed, half_open, HALF_CLOSED, HALF_OPEN));
  endfunction

  // lanes on tables, with user patterns of a few rows where a lane plays one
  task automatic tables_and_rows(input int set, input int pattern_rows);
    tables_everywhere(set);
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < pattern_rows; r++)
        write_row(l, r, rows[(61 * l + 7 * r + set) % 256]);
  endtask

  function automatic logic [31:0] random_cfg(input int source, input int pattern_rows);
    return lane_cfg(source, 1'($urandom), 1'($urandom), 1'($urandom), pattern_rows, $urandom_range(3));
  endfunction

  function automatic logic [30:0] random_seed();
    return $urandom_range(7) == 0 ? 31'h0 : 31'($urandom);
  endfunction

  // adapter pass of a model case, optionally with tap memory traffic to other lanes while it runs
  task automatic run_pass(input int c, input bit traffic);
    logic [31:0] control;
    logic [31:0] passes_before;
    logic [31:0] passes_after;
    logic [31:0] data;
    logic [27:0] words[16];
    int lane;
    int step;
    int set;
    int other;
    control = adapt_in[18 * c];
    step = int'(adapt_in[18 * c + 1][3:0]);
    set = int'(adapt_in[18 * c + 1][8]);
    lane = int'(control[1:0]);
    for (int w = 0; w < 16; w++)
      write_tap(16 * lane + w, adapt_in[18 * c + 2 + w][27:0]);
    load(4'(1 << lane));
    commit(0);

    // the lane plays PRBS31Q, whose symbols reach every table entry, so that the pass's commit shows
    start_lanes(running & ~(4'(1) << lane));
    configure_lane(lane, lane_cfg(5, 1, 1, 1, 1, 0), 31'($urandom));
    start_lanes(running | (4'(1) << lane));

    write(A_ADAPT_CTRL, (1 << lane) | (step << 8));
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
    board.expect_commit();
    capture.wait_sent(CAPTURE_SAMPLES);

    // writes to the adapting lane are refused, other lanes' words are read and written around the pass
    if (traffic) begin
      for (int i = 0; i < 12; i++) begin
        other = (lane + 1 + i % 3) % 4;
        if (i % 3 == 0) begin
          read(A_TAP + 14'(16 * lane + i % 16), data);
        end else if (i % 2 == 0) begin
          write_tap(16 * other + i, taps[16 * other + i] ^ 28'(1 << i));
        end else begin
          expect_read(A_TAP + 14'(16 * other + 15 - i), '1, {4'b0, taps[16 * other + 15 - i]}, "tap word beside a pass");
        end
      end
      write(A_TAP + 14'(16 * lane + 9), {4'b0, ~taps[16 * lane + 9]});
      expect_errors(7'h02, "tap write to the adapting lane");
    end

    capture.wait_sent(CAPTURE_SAMPLES + 64);
    wait_status(32'h3800, 0, "adapter pass");
    read(A_PASS_COUNT, passes_after);
    if (passes_after[8 * lane +: 8] != passes_before[8 * lane +: 8] + 8'd1)
      fail($sformatf("PASS_COUNT %h after %h", passes_after, passes_before));
    wait_tables_idle();
    wait_core(16);
    if (!board.close_commit())
      fail("adapter commit did not reach the bus");
    for (int w = 0; w < 16; w++)
      expect_read(A_TAP + 14'(16 * lane + w), '1, {4'b0, taps[16 * lane + w]}, "taps after a pass");
    write(A_ADAPT_CTRL, 0);
    expect_errors(0, "adapter pass");
  endtask

  // gates closed while their memory or register group is idle, and open on its first access
  task automatic test_gates();
    logic [31:0] data;
    logic [31:0] control;
    bring_up();
    quiet_window(500);

    // pattern memories, written and then read after a quiet window
    for (int l = 0; l < 4; l++) begin
      write_row(l, 10 + l, random_row());
      write_row(l, 200 + l, random_row());
    end
    quiet_window(200);
    for (int l = 0; l < 4; l++) begin
      check_row(l, 10 + l, board.pattern[l][10 + l]);
      check_row(l, 200 + l, board.pattern[l][200 + l]);
    end

    // tap memory
    for (int i = 0; i < 64; i++)
      write_tap(i, 28'($urandom));
    quiet_window(200);
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'((i * 37) % 64), '1, {4'b0, taps[(i * 37) % 64]}, "tap word after a quiet window");

    // the builder's first load, and the partitions' tables
    for (int l = 0; l < 4; l++)
      write_taps(l, 0);
    quiet_window(200);
    load(4'hF);
    commit();

    // lanes play their memories from row 0, and PRBS after a quiet window
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < 4; r++)
        write_row(l, r, rows[40 * l + r]);
      configure_lane(l, lane_cfg(l < 2 ? 6 : 2 * l - 1, l[0], 1, 1, 4, 0), 31'($urandom));
    end
    quiet_window(200);
    start_lanes(4'hF);
    wait_core(300);
    start_lanes(0);

    // control registers, first written after a quiet window
    quiet_window(200);
    for (int l = 0; l < 4; l++) begin
      data = random_cfg($urandom_range(7), $urandom_range(4, 1));
      configure_lane(l, data, 31'($urandom));
      expect_read(A_LANE_CFG + 14'(4 * l), '1, data & 32'h3FF77, "LANE_CFG after a quiet window");
      expect_read(A_LANE_SEED + 14'(4 * l), '1, {1'b0, board.seed[l]}, "LANE_SEED after a quiet window");
    end
    control = cap_control(3, 5, 321);
    write(A_CAP_CTRL, control);
    expect_read(A_CAP_CTRL, '1, control, "CAP_CTRL after a quiet window");
    write(A_ADAPT_CTRL, 32'h0A00);
    expect_read(A_ADAPT_CTRL, '1, 32'h0A00, "ADAPT_CTRL after a quiet window");
    write(A_ADAPT_CTRL, 0);

    // capture: both write ports after a quiet window, both read ports after another one
    quiet_window(200);
    control = cap_control(0, 1, 0);
    start_capture(control, 0);
    stream_capture(1, 10, 20);
    wait_status(32'h1800, 32'h1000, "capture done");
    quiet_window(200);
    check_capture(24);
    release_capture(control);

    // adapter pass, which reads the capture and updates the taps after a quiet window
    quiet_window(200);
    run_pass(1, 0);
    start_lanes(0);
    quiet_window(300);

    if ($test$plusargs("census"))
      census_verdict();
  endtask

  // lanes stopped in mid-pattern or mid-sequence start again from row 0 and from their seed
  task automatic test_restart();
    int pattern_rows[4];
    logic [3:0] keep;
    logic [2:0] source[4];
    logic [30:0] lane_seed[4];
    int stops;
    int mid_pattern;
    int new_seeds;
    int same_seeds;
    pattern_rows = '{5, 7, 3, 11};
    stops = 0;
    mid_pattern = 0;
    new_seeds = 0;
    same_seeds = 0;
    bring_up();
    tables_everywhere(0);
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < pattern_rows[l]; r++)
        write_row(l, r, rows[(61 * l + 3 * r) % 256]);
      source[l] = 3'(l);
      lane_seed[l] = 31'($urandom);
    end

    for (int round = 0; round < 14; round++) begin
      for (int l = 0; l < 4; l++) begin
        if ((round + l) % 3 == 0) begin
          configure_lane(l, random_cfg(6, pattern_rows[l]), 0);
        end else begin
          if ($urandom_range(1) == 0)
            source[l] = 3'($urandom_range(5));
          if ($urandom_range(3) == 0) begin
            same_seeds++;
          end else begin
            lane_seed[l] = 31'($urandom);
            new_seeds++;
          end
          configure_lane(l, random_cfg(source[l], 1), lane_seed[l]);
        end
      end
      start_lanes(4'hF);
      wait_core($urandom_range(160, 20));

      // a seed written while the lane runs takes effect at its next start
      if (round % 4 == 1) begin
        lane_seed[round % 4] = 31'($urandom);
        write(A_LANE_SEED + 14'(4 * (round % 4)), {1'b0, lane_seed[round % 4]});
      end

      // some lanes stop, the others run on, and the stopped ones start again beside them
      keep = 4'($urandom_range(14, 1));
      start_lanes(keep);
      wait_core(8);
      for (int l = 0; l < 4; l++)
        if (!keep[l]) begin
          stops++;
          if (board.cfg[l][2:0] == 3'd6 && board.state[l].row != 0)
            mid_pattern++;
        end
      for (int l = 0; l < 4; l++)
        if (!keep[l] && board.cfg[l][2:0] < 3'd6 && $urandom_range(1) == 0) begin
          lane_seed[l] = 31'($urandom);
          write(A_LANE_SEED + 14'(4 * l), {1'b0, lane_seed[l]});
          new_seeds++;
        end
      wait_core($urandom_range(40, 1));
      start_lanes(4'hF);
      wait_core($urandom_range(160, 20));
      start_lanes(0);
      wait_core(8);
      for (int l = 0; l < 4; l++) begin
        stops++;
        if (board.cfg[l][2:0] == 3'd6 && board.state[l].row != 0)
          mid_pattern++;
      end
    end
    $display("restart: %0d stops, %0d of them in mid-pattern; %0d starts with a new seed, %0d with the same seed", stops,
             mid_pattern, new_seeds, same_seeds);
    if (mid_pattern == 0 || new_seeds == 0 || same_seeds == 0)
      fail("restart: no stop in mid-pattern or no start with a new or the same seed");
  endtask

  // every source after every other one, on every lane
  task automatic test_sourcechange();
    int order[$];
    int source;
    bring_up();
    tables_and_rows(1, 4);
    for (int a = 0; a < 7; a++)
      for (int b = a + 1; b < 8; b++) begin
        order.push_back(a);
        order.push_back(b);
      end

    // each lane walks the closed sequence from its own place, so every ordered pair is a change
    for (int step = 0; step <= order.size(); step++) begin
      for (int l = 0; l < 4; l++) begin
        source = order[(step + 14 * l) % order.size()];
        configure_lane(l, random_cfg(source, $urandom_range(4, 1)), random_seed());
      end
      start_lanes(4'hF);
      wait_core($urandom_range(60, 30));
      start_lanes(0);
      wait_core(6);
    end
    $display("source changes: %0d runs of every lane, each of the %0d ordered source pairs on every lane",
             order.size() + 1, order.size());
  endtask

  // register access to an idle lane's pattern memory while the others play theirs, and to the tap memory
  task automatic test_memories();
    int row;
    int part;
    int bank;
    int other;
    logic [31:0] data;
    bring_up();
    tables_and_rows(2, 8);
    for (int l = 0; l < 4; l++)
      configure_lane(l, lane_cfg(6, 0, l[0], l[1], 8, 0), 0);

    for (int idle = 0; idle < 4; idle++) begin
      start_lanes(4'hF & ~(4'(1) << idle));

      // whole rows, single words, and an even part paired with the odd part of another bank
      for (int i = 0; i < 24; i++) begin
        row = i % 3 == 0 ? $urandom_range(255) : $urandom_range(7);
        case ($urandom_range(3))
          0: write_row(idle, row, random_row());
          1: begin
            bank = $urandom_range(2);
            write_part(idle, row, 2 * bank, $urandom);
            write_part(idle, row, 2 * bank + 1, $urandom);
          end
          2: begin
            bank = $urandom_range(2);
            write_part(idle, row, 2 * ((bank + 1) % 3), $urandom);
            write_part(idle, row, 2 * bank + 1, $urandom);
          end
          default: begin
            part = $urandom_range(5);
            if (known[idle][row][part / 2])
              check_part(idle, row, part, "pattern read of an idle lane");
          end
        endcase
      end
      for (int r = 0; r < 256; r++)
        for (int q = 0; q < 6; q++)
          if (known[idle][r][q / 2] && (r < 8 || q % 2 == 1))
            check_part(idle, r, q, "pattern memory of an idle lane");

      // a running lane's memory is not touched, and the staging register keeps its part
      other = (idle + 1) % 4;
      write(A_PATTERN + 14'(16'h800 * other + 8 * 2), $urandom);
      write(A_PATTERN + 14'(16'h800 * other + 8 * 2 + 3), $urandom);
      expect_read(A_PATTERN + 14'(16'h800 * other + 8 * 2 + 3), '1, 0, "pattern read of a running lane");
      expect_errors(7'h01, "pattern memory access to a running lane");
      data = $urandom;
      write_part(idle, 6, 5, data);
      check_part(idle, 6, 5, "odd part after a refused write");
      check_part(idle, 6, 4, "staged part after a refused write");
      wait_core(50);
    end
    start_lanes(4'hF);
    wait_core(400);

    // tap memory, idle
    start_lanes(4'h5);
    for (int i = 0; i < 64; i++)
      write_tap(i, 28'($urandom));
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'((i * 23 + 5) % 64), '1, {4'b0, taps[(i * 23 + 5) % 64]}, "tap memory");

    // while the builder reads its bursts, lane 3's words are written and every lane's are read
    load(4'h7);
    for (int i = 0; i < 24; i++) begin
      if (i % 3 == 2)
        write_tap(48 + i % 16, 28'($urandom));
      else
        expect_read(A_TAP + 14'((i * 29) % 64), '1, {4'b0, taps[(i * 29) % 64]}, "tap read during loads");
    end
    wait_tables_idle();
    commit();
    load(4'h8);
    commit();

    // during an adapter pass
    run_pass(2, 1);
    start_lanes(4'hF);
    wait_core(200);
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'(i), '1, {4'b0, taps[i]}, "tap memory at the end");
  endtask

  // a capture armed, aborted and armed again stores from sample 0
  task automatic rearm_check(input logic [31:0] control, input int set, input bit wait_idle, input string what);
    if (wait_idle)
      wait_status(32'h1800, 0, "capture idle");
    start_capture(control, 0);
    wait_status(32'h1800, 32'h0800, {what, ": armed again"});
    stream_capture(set, 20, 15);
    wait_status(32'h1800, 32'h1000, {what, ": capture done"});
    for (int m = 0; m < 4; m++)
      expect_read(A_CAPTURE + 14'(m), '1, {capture.sample(2 * m + 1), capture.sample(2 * m)}, {what, ": row 0"});
    for (int m = 255; m < 257; m++)
      expect_read(A_CAPTURE + 14'(m), '1, {capture.sample(2 * m + 1), capture.sample(2 * m)}, {what, ": bank edge"});
    check_capture(8);
    release_capture(control);
  endtask

  task automatic test_abort();
    int points[8];
    logic [31:0] control;
    logic [31:0] data;
    logic [27:0] original[64];
    logic [27:0] full[16];
    int set;
    int updated;
    points = '{1, 3, 40, 255, 513, 700, 1000, 1023};
    bring_up();
    tables_and_rows(0, 2);
    for (int l = 0; l < 4; l++)
      configure_lane(l, lane_cfg(l == 3 ? 6 : 5 - l, 1, 1, 1, 2, 0), 31'($urandom));
    start_lanes(4'hF);

    set = 0;
    foreach (points[i]) begin
      control = cap_control(i % 4, 1 + i, 3 * i);
      start_capture(control, 0);
      wait_cap(40);
      capture.begin_stream(set * CAPTURE_SAMPLES, CAPTURE_SAMPLES, i % 2 == 0 ? 0 : 30);
      capture.wait_sent(points[i]);
      if (i % 3 != 2) begin
        pulse_cap_reset(8);
        capture.stop();
        expect_errors(7'h40, "capture aborted by cap_rst_n");
      end else begin
        track = 0;
        pulse_core_reset(16);
        capture.stop();
        track = 1;
        expect_errors(0, "capture aborted by core_rst_n");
        tables_everywhere(0);
        start_lanes(4'hF);
      end
      set = 1 - set;
      rearm_check(control, set, i % 2, $sformatf("capture aborted after %0d samples", points[i]));
      expect_errors(0, "capture armed again");
    end

    // a pass aborted during its capture leaves the taps, and the next pass runs from row 0
    for (int w = 0; w < 16; w++)
      write_tap(16 + w, adapt_in[18 + 2 + w][27:0]);
    load(4'h2);
    commit(0);
    original = taps;
    control = adapt_in[18];
    write(A_ADAPT_CTRL, 32'h0F02);
    read(A_PASS_COUNT, data);
    start_capture(control, 1);
    wait_cap(40);
    capture.begin_stream(0, CAPTURE_SAMPLES, 0);
    capture.wait_sent(600);
    pulse_cap_reset(8);
    capture.stop();
    wait_status(32'h3800, 0, "pass aborted in its capture");
    expect_errors(7'h40, "pass aborted in its capture");
    expect_read(A_PASS_COUNT, '1, data, "PASS_COUNT after an aborted pass");
    for (int i = 0; i < 64; i++)
      expect_read(A_TAP + 14'(i), '1, {4'b0, original[i]}, "taps after a pass aborted in its capture");
    write(A_ADAPT_CTRL, 0);
    run_pass(1, 0);

    // cap_rst_n while the adapter reads the capture, then a capture armed again
    for (int w = 0; w < 16; w++)
      write_tap(32 + w, adapt_in[2 + w][27:0]);
    load(4'h4);
    commit(0);
    original = taps;
    control = adapt_in[0];
    write(A_ADAPT_CTRL, 32'h304);
    start_capture(control, 1);
    stream_capture(0, 0, 0);
    expected_pass(2, control, 3, full);
    wait_core($urandom_range(30, 6));
    pulse_cap_reset(8);
    wait_status(32'h3800, 0, "pass after cap_rst_n");
    write(A_ADAPT_CTRL, 0);
    check_interrupted_pass(2, original, full, 8, updated);
    write(A_ERROR, '1);
    board.load_lane(2, lane_tables(2));
    load(4'h4);
    commit(0);
    rearm_check(cap_control(1, 2, 3), 1, 0, "capture after a pass cut by cap_rst_n");
    expect_errors(0, "capture after a pass cut by cap_rst_n");
  endtask

  // each reset at its minimum length in every state of the core
  localparam int IDLE = 0;
  localparam int RUNNING = 1;
  localparam int LOADING = 2;
  localparam int CAPTURING = 3;
  localparam int ADAPTING = 4;

  function automatic string state_name(input int state);
    case (state)
      IDLE: return "idle";
      RUNNING: return "running";
      LOADING: return "loading tables";
      CAPTURING: return "capturing";
      default: return "adapting";
    endcase
  endfunction

  // lanes configured and stopped on committed tables of the given set, nothing pending
  task automatic baseline(input int set);
    start_lanes(0);
    write(A_ADAPT_CTRL, 0);
    write(A_TBL_CTRL, 0);
    wait_status(32'h7F00, 0, "nothing pending");
    write(A_ERROR, '1);
    for (int l = 0; l < 4; l++)
      write_taps(l, set);
    load(4'hF);
    commit(0);
    for (int l = 0; l < 4; l++)
      configure_lane(l, l == 3 ? lane_cfg(6, 0, 1, 1, 4, 0) : lane_cfg(5 - l, 1, l[0], 1, 1, 0), 31'($urandom));
  endtask

  // a core reset with a write raised while it is asserted, which is carried out once it ends
  task automatic core_reset_with_write(input logic [13:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit acked;
    int k;
    int unsigned rises;
    track = 0;
    @(posedge core_clk);
    #(jitter(period_ps));
    assert_core_reset();
    wait_core($urandom_range(8, 4));
    @(negedge reg_clk);
    rises = ack_rises;
    raise(1, addr, value);
    fork
      finish(rdata, acked, k, 600);
      begin
        wait_core(16);
        #(jitter(period_ps));
        release_core_reset();
      end
    join
    if (!acked || ack_rises != rises + 1)
      fail($sformatf("%s: write raised in core_rst_n acknowledged %0d times", what, ack_rises - rises));
    track = 1;
    expect_read(addr, '1, value, {what, ": write raised in core_rst_n"});
  endtask

  // a reset of the front end while a write waits for its acknowledge, which the held request gets once
  task automatic front_reset_with_write(input logic [13:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    bit acked;
    int k;
    int unsigned rises;
    track = 0;
    @(negedge reg_clk);
    rises = ack_rises;
    raise(1, addr, value);
    fork
      finish(rdata, acked, k, 100);
      begin
        repeat ($urandom_range(7)) @(negedge reg_clk);
        #(jitter(reg_ps));
        reg_rst_n = 0;
        wait_reg(9);
        #(jitter(reg_ps));
        reg_rst_n = 1;
      end
    join
    if (!acked || ack_rises != rises + 1)
      fail($sformatf("%s: write cut by reg_rst_n acknowledged %0d times", what, ack_rises - rises));
    track = 1;
    wait_reg(6);
    expect_read(addr, '1, value, {what, ": write cut by reg_rst_n"});
  endtask

  task automatic check_core_reset_state(input int lane1_cfg, input string what);
    wait_status(32'h1800, 0, {what, ": capture released"});
    expect_read(A_STATUS, '1, 0, {what, ": STATUS"});
    expect_read(A_ERROR, '1, 0, {what, ": ERROR"});
    expect_read(A_CONTROL, '1, 0, {what, ": CONTROL"});
    expect_read(A_TBL_CTRL, '1, 0, {what, ": TBL_CTRL"});
    expect_read(A_CAP_CTRL, '1, 0, {what, ": CAP_CTRL"});
    expect_read(A_ADAPT_CTRL, '1, 0, {what, ": ADAPT_CTRL"});
    expect_read(A_PASS_COUNT, '1, 0, {what, ": PASS_COUNT"});
    for (int l = 0; l < 4; l++) begin
      expect_read(A_LANE_CFG + 14'(4 * l), '1, l == 1 ? lane1_cfg : 0, {what, ": LANE_CFG"});
      expect_read(A_LANE_SEED + 14'(4 * l), '1, 32'h7FFF_FFFF, {what, ": LANE_SEED"});
    end
    write(A_TBL_CTRL, 32'h100);
    wait_core(40);
    expect_errors(7'h04, {what, ": commit before the loads"});
    for (int r = 0; r < 4; r++)
      if (known[3][r] == 3'b111)
        check_row(3, r, board.pattern[3][r]);
  endtask

  task automatic reset_in_state(input string kind, input int state, input int set);
    string what;
    logic [31:0] control;
    logic [31:0] passes_before;
    logic [31:0] data;
    logic [31:0] value;
    logic [27:0] original[64];
    logic [27:0] full[16];
    int lane;
    int step;
    int updated;
    bit passed;
    what = $sformatf("%s reset while %s", kind, state_name(state));
    baseline(set);
    lane = 0;
    step = 0;
    control = cap_control(2, 3, 50);

    // enter the state
    case (state)
      RUNNING: begin
        start_lanes(4'hF);
        wait_core($urandom_range(300, 40));
      end
      LOADING: begin
        start_lanes(4'h6);
        for (int l = 0; l < 4; l++)
          write_taps(l, (set + 1) % 3);
        load(4'hF);
        read(A_STATUS, data);
        if (data[8] !== 1'b1)
          fail($sformatf("%s: STATUS %h shows no load", what, data));
        wait_core($urandom_range(150));
      end
      CAPTURING: begin
        start_lanes(4'h9);
        start_capture(control, 0);
        wait_cap(40);
        capture.begin_stream(set % 2 * CAPTURE_SAMPLES, CAPTURE_SAMPLES + 40, 10);
        capture.wait_sent($urandom_range(1000, 10));
      end
      ADAPTING: begin
        control = adapt_in[18 * (set % 3)];
        lane = int'(control[1:0]);
        step = int'(adapt_in[18 * (set % 3) + 1][3:0]);
        for (int w = 0; w < 16; w++)
          write_tap(16 * lane + w, adapt_in[18 * (set % 3) + 2 + w][27:0]);
        load(4'(1 << lane));
        commit(0);
        start_lanes(4'hF);
        original = taps;
        write(A_TBL_CTRL, 32'h200);
        write(A_ADAPT_CTRL, (1 << lane) | (step << 8));
        read(A_PASS_COUNT, passes_before);
        start_capture(control, 1);
        wait_cap(40);
        capture.begin_stream(int'(adapt_in[18 * (set % 3) + 1][8]) * CAPTURE_SAMPLES, CAPTURE_SAMPLES + 64, 0);
        expected_pass(lane, control, step, full);
        capture.wait_sent(CAPTURE_SAMPLES);
        wait_core($urandom_range(40, 4));
      end
      default: begin
        wait_core($urandom_range(80, 20));
      end
    endcase

    // the reset, with an access in flight or raised while it is asserted
    value = lane_cfg(3, 1, 1, 0, 1, state % 4);
    case (kind)
      "core": core_reset_with_write(A_LANE_CFG + 14'd4, value, what);
      "capture": pulse_cap_reset(8);
      default: front_reset_with_write(A_LANE_SEED + 14'd8, {1'b0, 31'($urandom)}, what);
    endcase
    if (kind != "front")
      capture.stop();

    // the state that the reset leaves
    if (kind == "core") begin
      check_core_reset_state(value, what);
      if (state == ADAPTING) begin
        check_interrupted_pass(lane, original, full, 8, updated);
        $display("%s: %0d taps updated before the reset", what, updated);
      end else begin
        for (int i = 0; i < 16; i++)
          expect_read(A_TAP + 14'((i * 7 + set) % 64), '1, {4'b0, taps[(i * 7 + set) % 64]}, {what, ": tap memory"});
      end
      for (int l = 0; l < 4; l++)
        configure_lane(l, l == 3 ? lane_cfg(6, 0, 1, 1, 4, 0) : lane_cfg(l, 1, 1, 1, 1, 0), 31'($urandom));
      load(4'hF);
      commit();
      start_lanes(4'hF);
      wait_core(200);
      start_lanes(0);
    end else begin
      case (state)
        LOADING: begin
          wait_tables_idle();
          commit();
        end
        CAPTURING: begin
          if (kind == "capture") begin
            wait_status(32'h7800, 0, {what, ": capture abandoned"});
            expect_errors(7'h40, what);
          end else begin
            wait_status(32'h1800, 32'h1000, {what, ": capture done"});
            check_capture(16);
            release_capture(control);
          end
        end
        ADAPTING: begin
          if (kind == "capture") begin
            wait_status(32'h7800, 0, {what, ": pass ended"});
            check_interrupted_pass(lane, original, full, 8, updated);
            read(A_PASS_COUNT, data);
            passed = data[8 * lane +: 8] != passes_before[8 * lane +: 8];
            read(A_ERROR, data);
            if (data[E_PASS_ABORTED] == passed)
              fail($sformatf("%s: pass %s with ERROR %h", what, passed ? "completed" : "aborted", data));
            write(A_ERROR, data);
            $display("%s: pass %s, %0d taps updated", what, passed ? "completed" : "aborted", updated);
          end else begin
            wait_status(32'h3800, 0, {what, ": pass"});
            read(A_PASS_COUNT, data);
            passed = data[8 * lane +: 8] == passes_before[8 * lane +: 8] + 8'd1;
            if (!passed)
              fail($sformatf("%s: PASS_COUNT %h after %h", what, data, passes_before));
            for (int w = 0; w < 16; w++) begin
              expect_read(A_TAP + 14'(16 * lane + w), '1, {4'b0, full[w]}, {what, ": taps after the pass"});
              taps[16 * lane + w] = full[w];
            end
          end
          if (passed)
            board.load_lane(lane, lane_tables(lane));
          wait_status(32'h500, 0, {what, ": loads under hold"});
          commit(passed);
        end
        default: begin
        end
      endcase
      expect_errors(0, what);
      if (kind == "front")
        write(A_LANE_SEED + 14'd8, {1'b0, board.seed[2]});
    end

    // the next capture after the reset is whole
    if (state == CAPTURING || state == ADAPTING || kind == "capture")
      fresh_capture(1 - set % 2, 12);
    start_lanes(0);
    expect_errors(0, {what, ": at the end"});
    $display("%s: done", what);
  endtask

  task automatic test_stateresets();
    string kind;
    if (!$value$plusargs("reset=%s", kind))
      kind = "core";
    if (kind != "core" && kind != "capture" && kind != "front")
      fail({"unknown reset ", kind});
    bring_up();
    for (int r = 0; r < 4; r++)
      write_row(3, r, rows[120 + r]);
    for (int state = IDLE; state <= ADAPTING; state++)
      reset_in_state(kind, state, state % 3);
  endtask

  // run
  initial begin
    errors = 0;
    track = 1;
    check_ack_timing = 1;
    check_fwd_clk = 0;
    fwd_hold_until = 0;
    num_taps = 7;
    running = 0;
    staging = 0;
    core_held = 0;
    ack_before = 0;
    ack_rises = 0;
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 256; r++)
        known[l][r] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "gates";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $readmemh("tests/cases/tap_words.hex", tap_sets);
    $readmemh("tests/cases/pattern.hex", rows);
    $readmemh("tests/cases/adapt_in.hex", adapt_in);
    $readmemh("tests/cases/adapt_out.hex", adapt_out);
    for (int i = 0; i < 64; i++)
      taps[i] = 'x;
    #1;

    case (test)
      "gates": test_gates();
      "restart": test_restart();
      "sourcechange": test_sourcechange();
      "memories": test_memories();
      "abort": test_abort();
      "stateresets": test_stateresets();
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
