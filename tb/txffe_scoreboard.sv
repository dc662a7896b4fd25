module txffe_scoreboard
  import txffe_tb_pkg::*;
(
  input logic core_clk,
  input logic [7:0][383:0] dac
);

  timeunit 1ns;
  timeprecision 100fs;

  int unsigned cycle;
  int num_taps = 7;
  int errors;
  int reports;
  bit enabled;
  int unsigned skip_until;

  // register mirror, as the core sees it
  logic [3:0] run;
  logic [31:0] cfg[4];
  logic [30:0] seed[4];
  logic [191:0] pattern[4][256];

  int unsigned write_edge[$];
  logic [13:0] write_addr[$];
  logic [31:0] write_data[$];

  // lane pipelines, word[l][k] is the lane word register k edges ago
  logic [3:0] run_history[4];
  lane_state_t state[4];
  logic [191:0] word[4][6];
  logic [5:0] live[4];

  // tables
  table_t active[4];
  table_t shadow[4];
  table_t candidate[4];
  bit commit_open;
  bit commit_seen;
  int unsigned commit_edge;

  // figures
  logic [3:0] measure;
  int unsigned start_edge[4];
  logic [383:0] idle_bus[8];
  int latency[8];
  int unsigned delivered[4];
  int unsigned expected[4];

  logic [383:0] expect_old[8];
  logic [383:0] expect_new[8];

  initial begin
    cycle = 0;
    errors = 0;
    reports = 0;
    enabled = 0;
    skip_until = 0;
    measure = 0;
    commit_open = 0;
    commit_seen = 0;
    reset_state();
    for (int l = 0; l < 4; l++)
      for (int r = 0; r < 256; r++)
        pattern[l][r] = '0;
    for (int p = 0; p < 8; p++)
      latency[p] = -1;
  end

  function automatic void reset_state();
    run = 0;
    for (int l = 0; l < 4; l++) begin
      cfg[l] = 0;
      seed[l] = 31'h7FFFFFFF;
      run_history[l] = 0;
      live[l] = 0;
      state[l] = lane_start(0, 0);
      for (int k = 0; k < 6; k++)
        word[l][k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        active[l][e] = 0;
        shadow[l][e] = 0;
      end
    end
    commit_open = 0;
    write_edge.delete();
    write_addr.delete();
    write_data.delete();
  endfunction

  // host interface
  function automatic void post_write(input int unsigned at_edge, input logic [13:0] addr, input logic [31:0] data);
    write_edge.push_back(at_edge);
    write_addr.push_back(addr);
    write_data.push_back(data);
  endfunction

  function automatic void core_reset(input int unsigned settle);
    skip_until = cycle + settle;
    reset_state();
  endfunction

  function automatic void load_lane(input int l, input table_t entries);
    shadow[l] = entries;
  endfunction

  function automatic void expect_commit();
    candidate = shadow;
    commit_open = 1;
    commit_seen = 0;
  endfunction

  function automatic bit close_commit();
    if (commit_open)
      active = candidate;
    commit_open = 0;
    return commit_seen;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (reports < 30)
      $display("%0t scoreboard: %s", $realtime, text);
    reports++;
  endfunction

  function automatic void apply_write(input logic [13:0] addr, input logic [31:0] data);
    logic [3:0] rising;
    if (addr == A_CONTROL) begin
      rising = data[3:0] & ~run;
      for (int l = 0; l < 4; l++)
        if (rising[l]) begin
          state[l] = lane_start(cfg[l], seed[l]);
          if (measure[l]) begin
            start_edge[l] = cycle;
            latency[2 * l] = -1;
            latency[2 * l + 1] = -1;
            delivered[l] = 0;
            expected[l] = 0;
          end
        end
      run = data[3:0];
    end
    for (int l = 0; l < 4; l++) begin
      if (addr == A_LANE_CFG + 14'(4 * l))
        cfg[l] = data;
      if (addr == A_LANE_SEED + 14'(4 * l))
        seed[l] = data[30:0];
    end
  endfunction

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // the bus after edge `cycle` is checked at the following falling edge
  always @(negedge core_clk) begin
    for (int l = 0; l < 4; l++)
      run_history[l] = {run_history[l][2:0], run[l]};
    while (write_edge.size() > 0 && write_edge[0] <= cycle) begin
      if (write_edge[0] < cycle)
        fail($sformatf("write to %h scheduled for edge %0d applied late", write_addr[0], write_edge[0]));
      apply_write(write_addr[0], write_data[0]);
      void'(write_edge.pop_front());
      void'(write_addr.pop_front());
      void'(write_data.pop_front());
    end

    for (int l = 0; l < 4; l++) begin
      for (int k = 5; k > 0; k--)
        word[l][k] = word[l][k - 1];
      live[l] = live[l] << 1;
      if (run_history[l][3]) begin
        word[l][0] = reference::lane_word(state[l], pattern[l][state[l].row]);
        live[l][0] = 1'b1;
      end else begin
        word[l][0] = '0;
      end
    end

    for (int p = 0; p < 8; p++) begin
      expect_old[p] = reference::partition_samples(active[p / 2], num_taps, word[p / 2][5], word[p / 2][4], word[p / 2][3], p[0]);
      if (commit_open)
        expect_new[p] = reference::partition_samples(candidate[p / 2], num_taps, word[p / 2][5], word[p / 2][4], word[p / 2][3],
                                          p[0]);
    end

    if (enabled && cycle >= skip_until)
      compare();
  end

  task automatic compare();
    bit all_old;
    bit all_new;
    bit [7:0] good;
    all_old = 1;
    all_new = 1;
    for (int p = 0; p < 8; p++) begin
      if (dac[p] !== expect_old[p])
        all_old = 0;
      if (!commit_open || dac[p] !== expect_new[p])
        all_new = 0;
    end
    if (commit_open && !all_old && all_new) begin
      active = candidate;
      commit_open = 0;
      commit_seen = 1;
      commit_edge = cycle;
      all_old = 1;
      for (int p = 0; p < 8; p++)
        expect_old[p] = expect_new[p];
    end
    for (int p = 0; p < 8; p++) begin
      good[p] = dac[p] === expect_old[p];
      if (!good[p])
        report_partition(p);
    end

    for (int l = 0; l < 4; l++) begin
      if (!measure[l])
        continue;
      if (cycle == start_edge[l]) begin
        idle_bus[2 * l] = dac[2 * l];
        idle_bus[2 * l + 1] = dac[2 * l + 1];
      end
      for (int p = 2 * l; p < 2 * l + 2; p++)
        if (cycle > start_edge[l] && latency[p] < 0 && dac[p] !== idle_bus[p])
          latency[p] = cycle - start_edge[l];
      if (live[l][4]) begin
        expected[l]++;
        if (good[2 * l] && good[2 * l + 1])
          delivered[l]++;
      end
    end
  endtask

  function automatic void report_partition(input int p);
    for (int j = 0; j < 48; j++)
      if (dac[p][8 * j +: 8] !== expect_old[p][8 * j +: 8]) begin
        if (commit_open)
          fail($sformatf("edge %0d dac%0d sample %0d is %h, expected %h (old tables) or %h (new tables)", cycle, p, j,
                         dac[p][8 * j +: 8], expect_old[p][8 * j +: 8], expect_new[p][8 * j +: 8]));
        else
          fail($sformatf("edge %0d dac%0d sample %0d is %h, expected %h", cycle, p, j, dac[p][8 * j +: 8],
                         expect_old[p][8 * j +: 8]));
        return;
      end
  endfunction

endmodule
