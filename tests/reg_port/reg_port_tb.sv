module reg_port_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam logic [13:0] A_ID = 14'h0000;
  localparam logic [13:0] A_CONTROL = 14'h0002;
  localparam logic [13:0] A_TBL_CTRL = 14'h0005;
  localparam logic [13:0] A_ERR_INSERT = 14'h0009;
  localparam logic [13:0] A_LANE_SEED = 14'h0011;
  localparam logic [31:0] ID_VALUE = 32'h5458_4645;
  localparam logic [31:0] SEED_RESET = 32'h7FFF_FFFF;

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
  logic [5:0] scan_out;
  logic [383:0] dac0_data, dac1_data, dac2_data, dac3_data, dac4_data, dac5_data, dac6_data, dac7_data;
  logic fwd_clk0, fwd_clk1, fwd_clk2, fwd_clk3, fwd_clk4, fwd_clk5, fwd_clk6, fwd_clk7;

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
    .cap_valid(1'b0),
    .cap_data(16'h0000),
    .scan_en(1'b0),
    .scan_in(6'b0),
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

  string test;
  real core_ns;
  real reg_ns;
  longint core_ps;
  longint reg_ps;
  bit errinsert;
  int errors;
  int cases;
  int failed_cases;
  string case_name;
  int case_errors;

  // clocks
  // core_clk edges fall on whole picoseconds and reg_clk edges half a picosecond off them, so the
  // two never coincide and every crossing resolves the same way in any simulator.
  initial begin
    if (!$value$plusargs("core_ns=%f", core_ns))
      core_ns = 0.903;
    core_ps = longint'(core_ns * 1000.0);
    #1.234;
    forever begin
      core_clk = 1;
      #(real'(core_ps / 2) / 1000.0);
      core_clk = 0;
      #(real'(core_ps - core_ps / 2) / 1000.0);
    end
  end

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
    #0.70025;
    forever begin
      cap_clk = 1;
      #2.0;
      cap_clk = 0;
      #2.0;
    end
  end

  // edges after a front end reset
  // since_release is 1 on E1, the first reg_clk edge after reg_rst_n rises, and 5 on E5
  int unsigned since_release;

  initial
    since_release = 0;

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1)
      since_release = 0;
    else if (since_release < 1000)
      since_release = since_release + 1;
  end

  function automatic bit front_in_reset();
    return reg_rst_n !== 1'b1 || since_release < 5;
  endfunction

  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_reg(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // results
  function automatic void fail(input string text);
    errors = errors + 1;
    case_errors = case_errors + 1;
    if (errors < 80)
      $display("%0t ERROR %s: %s", $realtime, case_name, text);
  endfunction

  task automatic begin_case(input string name);
    case_name = name;
    case_errors = 0;
  endtask

  task automatic end_case();
    cases = cases + 1;
    if (case_errors == 0) begin
      $display("case %s: pass", case_name);
    end else begin
      failed_cases = failed_cases + 1;
      $display("case %s: FAIL, %0d errors", case_name, case_errors);
    end
    case_name = "between cases";
    case_errors = 0;
  endtask

  // acknowledge monitor
  // Every request must get exactly one rise of reg_ack, while reg_req is high, and reg_ack must then
  // stay high until reg_req falls. The front end's own reset may drop it earlier.
  logic ack_last;
  int ack_rises;
  realtime rise_time;
  bit watching;

  initial begin
    ack_last = 1'b0;
    ack_rises = 0;
    rise_time = 0;
    watching = 0;
  end

  always @(reg_ack) begin
    if (watching && reg_ack === 1'b1 && ack_last !== 1'b1) begin
      rise_time = $realtime;
      if (reg_req !== 1'b1) begin
        fail("reg_ack rose with reg_req low");
      end else begin
        ack_rises = ack_rises + 1;
        if (ack_rises > 1)
          fail("reg_ack rose a second time for one request");
      end
    end
    if (watching && reg_ack === 1'b0 && ack_last === 1'b1 && reg_req === 1'b1 && !front_in_reset())
      fail("reg_ack fell while reg_req was high");
    ack_last = reg_ack;
  end

  always @(reg_req) begin
    if (watching && reg_req === 1'b1) begin
      if (reg_ack === 1'b1)
        fail("bench raised reg_req while reg_ack was high");
      ack_rises = 0;
    end
    if (watching && reg_req === 1'b0 && ack_rises != 1)
      fail($sformatf("request ended with %0d acknowledges", ack_rises));
  end

  // no unknown acknowledge or read data once the front end is out of reset
  always @(negedge reg_clk) begin
    if (watching && !front_in_reset() && $isunknown(reg_ack))
      fail("reg_ack unknown after reset");
    if (watching && reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail("reg_rdata unknown while reg_ack is high");
  end

  // host
  task automatic raise(input bit we, input logic [13:0] addr, input logic [31:0] data);
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic wait_ack(output bit acked, input int limit);
    acked = 0;
    for (int i = 0; i < limit && !acked; i++) begin
      @(negedge reg_clk);
      acked = reg_ack === 1'b1;
    end
  endtask

  task automatic wait_ack_low(input int limit, input string what);
    for (int i = 0; i < limit && reg_ack !== 1'b0; i++)
      @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("%s: reg_ack stays high", what));
  endtask

  // the reg_clk edge that raises reg_ack, from R0: the second after C3, the third core_clk edge
  task automatic predict_ack(output realtime edge_time);
    wait_core(3);
    wait_reg(2);
    edge_time = $realtime;
  endtask

  task automatic transfer(input bit we, input logic [13:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    bit acked;
    realtime expected;
    @(negedge reg_clk);
    wait_ack_low(40, "before a request");
    raise(we, addr, data);
    fork
      begin
        @(posedge reg_clk);
        predict_ack(expected);
      end
      wait_ack(acked, 40);
    join
    rdata = reg_rdata;
    reg_req = 0;
    if (!acked)
      fail($sformatf("%s %h got no acknowledge", we ? "write" : "read", addr));
    else if (rise_time != expected)
      fail($sformatf("access to %h acknowledged at %0.4f ns, expected on the reg_clk edge at %0.4f ns", addr,
                     rise_time, expected));
    wait_ack_low(40, $sformatf("after access to %h", addr));
  endtask

  task automatic write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    transfer(1, addr, data, rdata);
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    transfer(0, addr, 0, data);
    if (data !== value)
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, value));
  endtask

  // resets
  task automatic pulse_core_reset();
    core_rst_n = 0;
    #(16.0 * core_ns + 0.0003);
    core_rst_n = 1;
  endtask

  task automatic pulse_front_reset();
    reg_rst_n = 0;
    #(8.0 * reg_ns + 0.0003);
    reg_rst_n = 1;
  endtask

  // both resets at their minimum length from whatever state a case left, and a quiet bus after them
  task automatic recover();
    @(negedge reg_clk);
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    wait_reg(4);
    #0.3;
    core_rst_n = 0;
    reg_rst_n = 0;
    fork
      wait_reg(8);
      wait_core(16);
    join
    #0.3;
    core_rst_n = 1;
    #0.7;
    reg_rst_n = 1;
    wait_reg(8);
    wait_core(8);
  endtask

  task automatic settle();
    wait_reg(20);
    wait_ack_low(40, "after the case");
  endtask

  task automatic bring_up();
    wait_core(24);
    wait_reg(2);
    #0.3;
    core_rst_n = 1;
    cap_rst_n = 1;
    #0.7;
    reg_rst_n = 1;
    watching = 1;
    wait_reg(8);
    wait_core(8);
  endtask

  // a core reset 0.05 to 2 ns after the first reg_clk edge after C3, which takes the core's
  // acknowledge into the front end's synchronizer
  task automatic core_reset_after_capture(input real offset);
    wait_core(3);
    @(posedge reg_clk);
    #(offset);
    pulse_core_reset();
  endtask

  // a write of LANE_SEED0 cut by a core reset after the front end has taken its acknowledge. The host
  // lowers reg_req lower_after cycles after it sees reg_ack. With held set, the reset comes while
  // reg_ack is high, and the host holds reg_req until the core is out of reset again.
  task automatic core_reset_write(input int lower_after, input real offset, input bit held, input string name);
    bit acked;
    begin_case(name);
    @(negedge reg_clk);
    raise(1, A_LANE_SEED, 32'h0123_4567);
    fork
      begin
        wait_ack(acked, 40);
        if (!acked)
          fail("write of LANE_SEED0 got no acknowledge");
        repeat (lower_after) @(negedge reg_clk);
        reg_req = 0;
      end
      begin
        @(posedge reg_clk);
        if (held) begin
          wait (reg_ack === 1'b1);
          #(offset);
          pulse_core_reset();
        end else begin
          core_reset_after_capture(offset);
        end
      end
    join
    wait_ack_low(40, "after the write");
    wait_reg(6);
    expect_read(A_LANE_SEED, SEED_RESET, "LANE_SEED0 after the core reset");
    settle();
    recover();
    end_case();
  endtask

  // a read cut the same way, answered with the value the register held at the access, and never
  // with 0 unless that is its value
  task automatic core_reset_read(input logic [13:0] addr, input logic [31:0] written, input bit write_first,
                                 input string name);
    bit acked;
    logic [31:0] data;
    begin_case(name);
    if (write_first)
      write(addr, written);
    @(negedge reg_clk);
    raise(0, addr, 0);
    fork
      begin
        wait_ack(acked, 40);
        data = reg_rdata;
        reg_req = 0;
        if (!acked)
          fail($sformatf("read %h got no acknowledge", addr));
        else if (data !== written && !(write_first && data === SEED_RESET))
          fail($sformatf("read %h cut by the core reset gives %h, expected %h", addr, data, written));
      end
      begin
        @(posedge reg_clk);
        core_reset_after_capture(0.05);
      end
    join
    wait_ack_low(40, "after the read");
    wait_reg(6);
    expect_read(A_ID, ID_VALUE, "ID after the core reset");
    settle();
    recover();
    end_case();
  endtask

  // an access acknowledged on A1 of a front end reset that falls just after the front end takes the
  // acknowledge. The host holds reg_req into the reset, and lower_on names the first edge that samples
  // it low (E4, E5 or E7). It then puts a CONTROL write of 0xF on the bus without a request.
  task automatic front_reset_access(input bit we, input logic [13:0] addr, input logic [31:0] data,
                                    input logic [31:0] value, input int lower_on, input string name);
    bit acked;
    logic [31:0] rdata;
    begin_case(name);
    if (!we)
      write(addr, value);
    @(negedge reg_clk);
    raise(we, addr, data);
    fork
      begin
        wait_ack(acked, 40);
        rdata = reg_rdata;
        if (!acked)
          fail($sformatf("access to %h got no acknowledge", addr));
        else if (reg_rst_n !== 1'b0)
          fail($sformatf("access to %h acknowledged before A1", addr));
        else if (!we && rdata !== value)
          fail($sformatf("read %h gives %h, expected %h", addr, rdata, value));
        wait (reg_rst_n === 1'b1 && since_release == lower_on - 1);
        @(negedge reg_clk);
        reg_req = 0;
        #1.0;
        reg_we = 1;
        reg_addr = A_CONTROL;
        reg_wdata = 32'hF;
      end
      begin
        @(posedge reg_clk);
        wait_core(3);
        @(posedge reg_clk);
        #0.3;
        pulse_front_reset();
      end
    join
    wait (since_release >= 16);
    wait_ack_low(40, "after the reset");
    expect_read(A_CONTROL, 0, "CONTROL after the front end reset");
    if (!we)
      expect_read(addr, value, "register after the front end reset");
    settle();
    recover();
    end_case();
  endtask

  task automatic test_core();
    core_reset_write(0, 0.05, 0, "core_lower0_50ps");
    core_reset_write(0, 2.0, 0, "core_lower0_2000ps");
    core_reset_write(1, 0.05, 0, "core_lower1_50ps");
    core_reset_write(1, 2.0, 0, "core_lower1_2000ps");
    core_reset_write(2, 0.05, 0, "core_lower2_50ps");
    core_reset_write(2, 2.0, 0, "core_lower2_2000ps");
    core_reset_write(3, 0.05, 1, "core_held_50ps");
    core_reset_write(3, 2.0, 1, "core_held_2000ps");
    core_reset_read(A_ID, ID_VALUE, 0, "core_read_id");
    core_reset_read(A_LANE_SEED + 14'd8, 32'h2468_ACE1, 1, "core_read_seed2");
  endtask

  task automatic test_front();
    front_reset_access(0, A_LANE_SEED + 14'd4, 0, 32'h1357_9BDF, 4, "front_read_before_e4");
    front_reset_access(0, A_LANE_SEED + 14'd4, 0, 32'h1357_9BDF, 5, "front_read_e4_e5");
    front_reset_access(0, A_LANE_SEED + 14'd4, 0, 32'h1357_9BDF, 7, "front_read_after_e5");
    front_reset_access(1, A_TBL_CTRL, 32'h1, 0, 4, "front_load_before_e4");
    front_reset_access(1, A_TBL_CTRL, 32'h1, 0, 5, "front_load_e4_e5");
    front_reset_access(1, A_TBL_CTRL, 32'h1, 0, 7, "front_load_after_e5");
    if (errinsert) begin
      front_reset_access(1, A_ERR_INSERT, 32'h1, 0, 4, "front_errinsert_before_e4");
      front_reset_access(1, A_ERR_INSERT, 32'h1, 0, 5, "front_errinsert_e4_e5");
      front_reset_access(1, A_ERR_INSERT, 32'h1, 0, 7, "front_errinsert_after_e5");
    end
  endtask

  // a write of LANE_SEED3 whose request is held through a front end reset before it is acknowledged.
  // The reset falls just before R0 (so that A1 first samples the request) or just after it.
  task automatic front_reset_waiting(input bit after_r0, input logic [31:0] value, input string name);
    bit acked;
    realtime expected;
    begin_case(name);
    @(negedge reg_clk);
    raise(1, A_LANE_SEED + 14'd12, value);
    expected = 0;
    fork
      begin
        wait_ack(acked, 60);
        reg_req = 0;
        if (!acked)
          fail("write held through the front end reset got no acknowledge");
      end
      if (!after_r0) begin
        wait (reg_rst_n === 1'b0);
        wait (reg_rst_n === 1'b1 && since_release == 5);
        predict_ack(expected);
      end
      begin
        if (after_r0) begin
          @(posedge reg_clk);
          #0.5;
        end else begin
          #(real'(reg_ps / 2) / 1000.0 - 0.5);
        end
        pulse_front_reset();
      end
    join
    if (acked && !after_r0 && rise_time != expected)
      fail($sformatf("write held through the front end reset acknowledged at %0.4f ns, expected %0.4f ns (R0 on E5)",
                     rise_time, expected));
    wait_ack_low(40, "after the write");
    wait (since_release >= 12);
    expect_read(A_LANE_SEED + 14'd12, value, "LANE_SEED3 after the front end reset");
    settle();
    recover();
    end_case();
  endtask

  // a read of LANE_SEED3 raised during the front end reset, after A3 or between E4 and E5, which is
  // taken on E5 and acknowledged on the second reg_clk edge after its C3
  task automatic front_reset_raised(input int raise_on, input string name);
    bit acked;
    logic [31:0] data;
    realtime expected;
    begin_case(name);
    write(A_LANE_SEED + 14'd12, 32'h0BAD_CAFE);
    @(negedge reg_clk);
    #0.3;
    reg_rst_n = 0;
    fork
      begin
        #(8.0 * reg_ns);
        reg_rst_n = 1;
      end
      begin
        if (raise_on < 0) begin
          wait_reg(3);
        end else begin
          wait (reg_rst_n === 1'b1 && since_release == raise_on);
        end
        @(negedge reg_clk);
        raise(0, A_LANE_SEED + 14'd12, 0);
        wait (reg_rst_n === 1'b1 && since_release == 5);
        predict_ack(expected);
      end
      begin
        wait_ack(acked, 60);
        data = reg_rdata;
        reg_req = 0;
      end
    join
    if (!acked)
      fail("read raised in the front end reset got no acknowledge");
    else if (data !== 32'h0BAD_CAFE)
      fail($sformatf("read raised in the front end reset gives %h, expected 0badcafe", data));
    else if (rise_time != expected)
      fail($sformatf("read raised in the front end reset acknowledged at %0.4f ns, expected %0.4f ns (R0 on E5)",
                     rise_time, expected));
    wait_ack_low(40, "after the read");
    settle();
    recover();
    end_case();
  endtask

  // a write of LANE_SEED3 that the core has not carried out when its reset comes: raised while the
  // core is in reset, or with core_rst_n falling just after R0, so that the core's synchronous reset
  // acts by C3. It is carried out once, and acknowledged once, after the core's reset.
  task automatic core_reset_waiting(input bit at_r0, input logic [31:0] value, input string name);
    bit acked;
    realtime released;
    begin_case(name);
    if (!at_r0) begin
      @(posedge core_clk);
      #0.3;
      core_rst_n = 0;
      wait_core(6);
    end
    @(negedge reg_clk);
    raise(1, A_LANE_SEED + 14'd12, value);
    fork
      begin
        wait_ack(acked, 60);
        reg_req = 0;
      end
      begin
        if (at_r0) begin
          @(posedge reg_clk);
          #0.0002;
          core_rst_n = 0;
        end
        wait_core(16);
        #0.3;
        core_rst_n = 1;
        released = $realtime;
      end
    join
    if (!acked)
      fail("write held through the core reset got no acknowledge");
    else if (rise_time < released)
      fail("write held through the core reset acknowledged while the core was in reset");
    wait_ack_low(40, "after the write");
    wait_reg(4);
    expect_read(A_LANE_SEED + 14'd12, value, "LANE_SEED3 after the core reset");
    settle();
    recover();
    end_case();
  endtask

  // a read of LANE_SEED1 still held after its acknowledge when both resets fall together. The core
  // reset clears the record of the shown acknowledge, so the request is taken on E5 and read after
  // the core reset, which has returned the seed to its reset value.
  task automatic both_resets_held(input logic [31:0] value, input string name);
    bit acked;
    logic [31:0] data;
    realtime expected;
    begin_case(name);
    write(A_LANE_SEED + 14'd4, value);
    @(negedge reg_clk);
    raise(0, A_LANE_SEED + 14'd4, 0);
    wait_ack(acked, 40);
    if (!acked)
      fail("read of LANE_SEED1 got no acknowledge");
    else if (reg_rdata !== value)
      fail($sformatf("read of LANE_SEED1 gives %h, expected %h", reg_rdata, value));

    wait_reg(3);
    #0.3;
    expected = 0;
    acked = 0;
    fork
      pulse_core_reset();
      pulse_front_reset();
      begin
        wait (reg_rst_n === 1'b1 && since_release == 5);
        predict_ack(expected);
      end
      // the monitor counts the request afresh once the front end reset has taken reg_ack down
      begin
        wait (reg_ack === 1'b0);
        ack_rises = 0;
        wait_ack(acked, 60);
        data = reg_rdata;
      end
    join
    reg_req = 0;
    if (!acked)
      fail("read held through both resets got no acknowledge");
    else if (data !== SEED_RESET)
      fail($sformatf("read held through both resets gives %h, expected %h", data, SEED_RESET));
    else if (rise_time != expected)
      fail($sformatf("read held through both resets acknowledged at %0.4f ns, expected %0.4f ns (R0 on E5)",
                     rise_time, expected));

    wait_ack_low(40, "after the read");
    expect_read(A_ID, ID_VALUE, "ID after both resets");
    settle();
    recover();
    end_case();
  endtask

  task automatic test_keep();
    front_reset_waiting(0, 32'h1111_2222, "keep_front_waiting_a1");
    front_reset_waiting(1, 32'h3333_4444, "keep_front_waiting_r0");
    front_reset_raised(-1, "keep_front_raised_a4");
    front_reset_raised(4, "keep_front_raised_e4");
    core_reset_waiting(0, 32'h5555_6666, "keep_core_raised");
    core_reset_waiting(1, 32'h7777_0000, "keep_core_with_request");
    both_resets_held(32'h2233_4455, "keep_both_resets_held");
  endtask

  // run
  initial begin
    errors = 0;
    cases = 0;
    failed_cases = 0;
    case_name = "";
    case_errors = 0;
    if (!$value$plusargs("test=%s", test))
      test = "core";
    errinsert = $test$plusargs("errinsert");
    $timeformat(-9, 4, " ns", 0);
    #1;
    begin_case("known_after_reset");
    bring_up();
    end_case();

    case (test)
      "core": test_core();
      "front": test_front();
      "keep": test_keep();
      default: fail({"unknown test ", test});
    endcase

    $display("reg port %s: %0d of %0d cases pass", test, cases - failed_cases, cases);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL (watchdog)");
    $error("watchdog expired in test %s", test);
    $finish;
  end

endmodule
