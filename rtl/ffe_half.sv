module ffe_half
  import ffe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic [2*NUM_SYM-1:0] sym_in,
  input  logic                 tbl_we,
  input  logic [5:0]           tbl_addr,
  input  logic [TBL_W-1:0]     tbl_wdata,
  input  logic                 tbl_commit,
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]           scan_out,
  output logic [8*NUM_OUT-1:0] dac_data,
  output logic                 fwd_clk
);

  // input registers and history, edge 6
  logic                          srst_n_q;
  logic [NUM_SYM-1:0][1:0]       word_q;
  logic [HIST-1:0][1:0]          history_q;
  logic                          write_q;
  logic [5:0]                    addr_q;
  logic [TBL_W-1:0]              wdata_q;
  logic                          commit_q;

  always_ff @(posedge core_clk) begin
    srst_n_q <= core_srst_n;
    word_q <= sym_in;
    history_q <= word_q[NUM_SYM-1 -: HIST];
    write_q <= tbl_we;
    addr_q <= tbl_addr;
    wdata_q <= tbl_wdata;
    commit_q <= tbl_commit;
  end

  // tables
  logic [15:0][TBL_W:0]                main_table;
  logic [NUM_TAPS-3:0][3:0][TBL_W-1:0] tap_table;

  ffe_tables u_tables (
    .core_clk   (core_clk),
    .srst_n     (srst_n_q),
    .scan_en    (scan_en),
    .write      (write_q),
    .addr       (addr_q),
    .wdata      (wdata_q),
    .commit     (commit_q),
    .main_table (main_table),
    .tap_table  (tap_table)
  );

  // Window symbol k sits at lane position b - HIST + k, so output j at n = b - 2 + 2j finds
  // its tap k symbol s(n + 2 - k) at 2j + NUM_TAPS - 1 - k.
  logic [NUM_SYM+HIST-1:0][1:0] window;

  assign window = {word_q, history_q};

  for (genvar j = 0; j < NUM_OUT; j++) begin : out
    logic [NUM_TAPS-1:0][1:0] symbol;

    for (genvar k = 0; k < NUM_TAPS; k++) begin : tap
      assign symbol[k] = window[2*j+NUM_TAPS-1-k];
    end

    ffe_sample u_sample (
      .core_clk   (core_clk),
      .symbol     (symbol),
      .main_table (main_table),
      .tap_table  (tap_table),
      .sample     (dac_data[8*j +: 8])
    );
  end

  // forwarded clock
  logic fwd_enable;

  always_ff @(posedge core_clk) begin
    if (!srst_n_q) begin
      fwd_enable <= 1'b0;
    end else begin
      fwd_enable <= 1'b1;
    end
  end

  fwd_clk_gen u_fwd (
    .core_clk (core_clk),
    .enable   (fwd_enable),
    .scan_en  (scan_en),
    .fwd_clk  (fwd_clk)
  );

  assign scan_out = '0;

endmodule
