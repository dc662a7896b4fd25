module txffe
  import lane_pkg::LANE_BITS;
  import ffe_pkg::TBL_W;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cap_rst_n,
  input  logic         reg_rst_n,
  input  logic         reg_clk,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [13:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         cap_clk,
  input  logic         cap_valid,
  input  logic [15:0]  cap_data,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  output logic [383:0] dac0_data,
  output logic [383:0] dac1_data,
  output logic [383:0] dac2_data,
  output logic [383:0] dac3_data,
  output logic [383:0] dac4_data,
  output logic [383:0] dac5_data,
  output logic [383:0] dac6_data,
  output logic [383:0] dac7_data,
  output logic         fwd_clk0,
  output logic         fwd_clk1,
  output logic         fwd_clk2,
  output logic         fwd_clk3,
  output logic         fwd_clk4,
  output logic         fwd_clk5,
  output logic         fwd_clk6,
  output logic         fwd_clk7
);

  // resets
  logic core_srst_n;
  logic cap_srst_n;
  logic reg_rst_n_sync;
  logic reg_srst_n;

  reset_gen u_rst_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (),
    .srst_n     (core_srst_n)
  );

  reset_gen u_rst_cap (
    .clk        (cap_clk),
    .rst_n      (cap_rst_n),
    .rst_n_sync (),
    .srst_n     (cap_srst_n)
  );

  reset_gen u_rst_reg (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .rst_n_sync (reg_rst_n_sync),
    .srst_n     (reg_srst_n)
  );

  // register port
  logic        acc_valid;
  logic        acc_we;
  logic [13:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  reg_if u_reg_if (
    .reg_clk        (reg_clk),
    .reg_rst_n_sync (reg_rst_n_sync),
    .reg_srst_n     (reg_srst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata)
  );

  // registers
  logic [3:0]       lane_run;
  logic [3:0][17:0] lane_cfg;
  logic [3:0][30:0] lane_seed;
  logic [3:0]       pat_acc_en;
  logic             pat_acc_we;
  logic [1:0]       pat_acc_bank;
  logic [7:0]       pat_acc_row;
  logic [63:0]      pat_acc_wdata;
  logic [3:0][63:0] pat_acc_rdata;
  logic [3:0]       load_req;
  logic             commit_req;
  logic             hold;
  logic [3:0]       load_pending;
  logic             commit_pending;
  logic             build_busy;
  logic [3:0]       shadow_valid;
  logic             commit_refused;
  logic             reg_tap_req;
  logic             reg_tap_we;
  logic [5:0]       reg_tap_addr;
  logic [27:0]      reg_tap_wdata;
  logic             reg_tap_grant;
  logic [27:0]      tap_rdata;
  logic             cap_start;
  logic             cap_release;
  logic [1:0]       cap_state;
  logic             cap_busy;
  logic             cap_in_reset;
  logic             cap_abort;
  logic             reg_cap_req;
  logic [7:0]       reg_cap_row;
  logic             reg_cap_grant;
  logic [63:0]      cap_rd_data;
  logic             pass_start;
  logic [1:0]       cap_lane;
  logic [3:0]       cap_spacing;
  logic [9:0]       cap_cursor;
  logic [3:0]       adapt_enable;
  logic [3:0]       adapt_step;
  logic             pass_busy;
  logic [3:0][7:0]  pass_count;

  cfg_regs u_cfg (
    .core_clk       (core_clk),
    .srst_n         (core_srst_n),
    .acc_valid      (acc_valid),
    .acc_we         (acc_we),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .lane_run       (lane_run),
    .lane_cfg       (lane_cfg),
    .lane_seed      (lane_seed),
    .pat_acc_en     (pat_acc_en),
    .pat_acc_we     (pat_acc_we),
    .pat_acc_bank   (pat_acc_bank),
    .pat_acc_row    (pat_acc_row),
    .pat_acc_wdata  (pat_acc_wdata),
    .pat_acc_rdata  (pat_acc_rdata),
    .load_req       (load_req),
    .commit_req     (commit_req),
    .hold           (hold),
    .load_pending   (load_pending),
    .commit_pending (commit_pending),
    .build_busy     (build_busy),
    .shadow_valid   (shadow_valid),
    .commit_refused (commit_refused),
    .tap_req        (reg_tap_req),
    .tap_we         (reg_tap_we),
    .tap_addr       (reg_tap_addr),
    .tap_wdata      (reg_tap_wdata),
    .tap_grant      (reg_tap_grant),
    .tap_rdata      (tap_rdata),
    .cap_start      (cap_start),
    .cap_release    (cap_release),
    .cap_state      (cap_state),
    .cap_busy       (cap_busy),
    .cap_in_reset   (cap_in_reset),
    .cap_abort      (cap_abort),
    .cap_rd_req     (reg_cap_req),
    .cap_rd_row     (reg_cap_row),
    .cap_rd_grant   (reg_cap_grant),
    .cap_rd_data    (cap_rd_data),
    .pass_start     (pass_start),
    .cap_lane       (cap_lane),
    .cap_spacing    (cap_spacing),
    .cap_cursor     (cap_cursor),
    .adapt_enable   (adapt_enable),
    .adapt_step     (adapt_step),
    .pass_busy      (pass_busy),
    .pass_count     (pass_count)
  );

  // lane sources
  logic [3:0][LANE_BITS-1:0] lane_word;
  logic [3:0][1:0]           next_sym0;


  lane_src u_lane0 (
    .core_clk  (core_clk),
    .srst_n    (core_srst_n),
    .run       (lane_run[0]),
    .cfg       (lane_cfg[0]),
    .seed      (lane_seed[0]),
    .acc_en    (pat_acc_en[0]),
    .acc_we    (pat_acc_we),
    .acc_bank  (pat_acc_bank),
    .acc_row   (pat_acc_row),
    .acc_wdata (pat_acc_wdata),
    .acc_rdata (pat_acc_rdata[0]),
    .lane_word (lane_word[0]),
    .next_sym0 (next_sym0[0])
  );

  lane_src u_lane1 (
    .core_clk  (core_clk),
    .srst_n    (core_srst_n),
    .run       (lane_run[1]),
    .cfg       (lane_cfg[1]),
    .seed      (lane_seed[1]),
    .acc_en    (pat_acc_en[1]),
    .acc_we    (pat_acc_we),
    .acc_bank  (pat_acc_bank),
    .acc_row   (pat_acc_row),
    .acc_wdata (pat_acc_wdata),
    .acc_rdata (pat_acc_rdata[1]),
    .lane_word (lane_word[1]),
    .next_sym0 (next_sym0[1])
  );

  lane_src u_lane2 (
    .core_clk  (core_clk),
    .srst_n    (core_srst_n),
    .run       (lane_run[2]),
    .cfg       (lane_cfg[2]),
    .seed      (lane_seed[2]),
    .acc_en    (pat_acc_en[2]),
    .acc_we    (pat_acc_we),
    .acc_bank  (pat_acc_bank),
    .acc_row   (pat_acc_row),
    .acc_wdata (pat_acc_wdata),
    .acc_rdata (pat_acc_rdata[2]),
    .lane_word (lane_word[2]),
    .next_sym0 (next_sym0[2])
  );

  lane_src u_lane3 (
    .core_clk  (core_clk),
    .srst_n    (core_srst_n),
    .run       (lane_run[3]),
    .cfg       (lane_cfg[3]),
    .seed      (lane_seed[3]),
    .acc_en    (pat_acc_en[3]),
    .acc_we    (pat_acc_we),
    .acc_bank  (pat_acc_bank),
    .acc_row   (pat_acc_row),
    .acc_wdata (pat_acc_wdata),
    .acc_rdata (pat_acc_rdata[3]),
    .lane_word (lane_word[3]),
    .next_sym0 (next_sym0[3])
  );

  // capture
  logic        adapt_cap_en;
  logic [7:0]  adapt_cap_row;
  logic        adapt_release;

  cap_if u_cap (
    .core_clk      (core_clk),
    .core_srst_n   (core_srst_n),
    .cap_clk       (cap_clk),
    .cap_srst_n    (cap_srst_n),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .start         (cap_start),
    .release_req   (cap_release),
    .adapt_release (adapt_release),
    .state         (cap_state),
    .busy          (cap_busy),
    .in_reset      (cap_in_reset),
    .abort         (cap_abort),
    .adapt_rd_en   (adapt_cap_en),
    .adapt_rd_row  (adapt_cap_row),
    .reg_rd_req    (reg_cap_req),
    .reg_rd_row    (reg_cap_row),
    .reg_rd_grant  (reg_cap_grant),
    .rd_data       (cap_rd_data)
  );

  // adapter
  logic        adapt_tap_req;
  logic [5:0]  adapt_tap_addr;
  logic        adapt_tap_we;
  logic [27:0] adapt_tap_wdata;
  logic        adapt_tap_grant;
  logic [3:0]  adapt_load_req;
  logic        adapt_commit_req;

  droop_adapt u_adapt (
    .core_clk         (core_clk),
    .srst_n           (core_srst_n),
    .pass_start       (pass_start),
    .cap_lane         (cap_lane),
    .cap_spacing      (cap_spacing),
    .cap_cursor       (cap_cursor),
    .adapt_step       (adapt_step),
    .cap_state        (cap_state),
    .cap_abort        (cap_abort),
    .cap_rd_en        (adapt_cap_en),
    .cap_rd_row       (adapt_cap_row),
    .cap_rd_data      (cap_rd_data),
    .tap_req          (adapt_tap_req),
    .tap_addr         (adapt_tap_addr),
    .tap_we           (adapt_tap_we),
    .tap_wdata        (adapt_tap_wdata),
    .tap_grant        (adapt_tap_grant),
    .tap_rdata        (tap_rdata),
    .adapt_load_req   (adapt_load_req),
    .adapt_commit_req (adapt_commit_req),
    .adapt_release    (adapt_release),
    .pass_busy        (pass_busy),
    .pass_count       (pass_count)
  );

  // tap memory
  logic        build_tap_req;
  logic [5:0]  build_tap_addr;
  logic        build_tap_grant;

  tap_ram u_tap (
    .clk         (core_clk),
    .srst_n      (core_srst_n),
    .adapt_req   (adapt_tap_req),
    .adapt_addr  (adapt_tap_addr),
    .adapt_we    (adapt_tap_we),
    .adapt_wdata (adapt_tap_wdata),
    .adapt_grant (adapt_tap_grant),
    .build_req   (build_tap_req),
    .build_addr  (build_tap_addr),
    .build_grant (build_tap_grant),
    .reg_req     (reg_tap_req),
    .reg_we      (reg_tap_we),
    .reg_addr    (reg_tap_addr),
    .reg_wdata   (reg_tap_wdata),
    .reg_grant   (reg_tap_grant),
    .rdata       (tap_rdata)
  );

  // table builder
  logic [7:0]       build_tbl_we;
  logic [5:0]       build_tbl_addr;
  logic [TBL_W-1:0] build_tbl_wdata;
  logic             build_tbl_commit;

  tbl_build u_build (
    .core_clk         (core_clk),
    .srst_n           (core_srst_n),
    .load_req         (load_req),
    .adapt_load_req   (adapt_load_req),
    .commit_req       (commit_req),
    .adapt_commit_req (adapt_commit_req),
    .hold             (hold),
    .tap_req          (build_tap_req),
    .tap_addr         (build_tap_addr),
    .tap_grant        (build_tap_grant),
    .tap_rdata        (tap_rdata),
    .tbl_we           (build_tbl_we),
    .tbl_addr         (build_tbl_addr),
    .tbl_wdata        (build_tbl_wdata),
    .tbl_commit       (build_tbl_commit),
    .load_pending     (load_pending),
    .commit_pending   (commit_pending),
    .build_busy       (build_busy),
    .shadow_valid     (shadow_valid),
    .commit_refused   (commit_refused)
  );

  // corridor, edge 5
  logic [7:0][LANE_BITS-1:0] half_sym;
  logic [7:0]                half_tbl_we;
  logic [5:0]                tbl_addr;
  logic [TBL_W-1:0]          tbl_wdata;
  logic                      tbl_commit;
  logic                      half_srst_n;

  corridor u_corridor (
    .core_clk      (core_clk),
    .lane_word_in  (lane_word),
    .next_sym0_in  (next_sym0),
    .tbl_we_in     (build_tbl_we),
    .tbl_addr_in   (build_tbl_addr),
    .tbl_wdata_in  (build_tbl_wdata),
    .tbl_commit_in (build_tbl_commit),
    .srst_n_in     (core_srst_n),
    .half_sym      (half_sym),
    .half_tbl_we   (half_tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_commit    (tbl_commit),
    .core_srst_n   (half_srst_n)
  );

  // partitions and core scan chains
  logic [8:0][3:0]   scan_chain;
  logic [7:0][383:0] dac_data;
  logic [7:0]        fwd_clk;

  assign scan_chain[0] = scan_in[3:0];


  ffe_half u_half0 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[0]),
    .tbl_we      (half_tbl_we[0]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1]),
    .dac_data    (dac_data[0]),
    .fwd_clk     (fwd_clk[0])
  );

  ffe_half u_half1 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[1]),
    .tbl_we      (half_tbl_we[1]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2]),
    .dac_data    (dac_data[1]),
    .fwd_clk     (fwd_clk[1])
  );

  ffe_half u_half2 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[2]),
    .tbl_we      (half_tbl_we[2]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3]),
    .dac_data    (dac_data[2]),
    .fwd_clk     (fwd_clk[2])
  );

  ffe_half u_half3 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[3]),
    .tbl_we      (half_tbl_we[3]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4]),
    .dac_data    (dac_data[3]),
    .fwd_clk     (fwd_clk[3])
  );

  ffe_half u_half4 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[4]),
    .tbl_we      (half_tbl_we[4]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5]),
    .dac_data    (dac_data[4]),
    .fwd_clk     (fwd_clk[4])
  );

  ffe_half u_half5 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[5]),
    .tbl_we      (half_tbl_we[5]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6]),
    .dac_data    (dac_data[5]),
    .fwd_clk     (fwd_clk[5])
  );

  ffe_half u_half6 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[6]),
    .tbl_we      (half_tbl_we[6]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[6]),
    .scan_out    (scan_chain[7]),
    .dac_data    (dac_data[6]),
    .fwd_clk     (fwd_clk[6])
  );

  ffe_half u_half7 (
    .core_clk    (core_clk),
    .core_srst_n (half_srst_n),
    .sym_in      (half_sym[7]),
    .tbl_we      (half_tbl_we[7]),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_commit  (tbl_commit),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[7]),
    .scan_out    (scan_chain[8]),
    .dac_data    (dac_data[7]),
    .fwd_clk     (fwd_clk[7])
  );

  // cap_clk and reg_clk chains hold only top registers, stitched later
  assign scan_out = {2'b00, scan_chain[8]};

  assign dac0_data = dac_data[0];
  assign dac1_data = dac_data[1];
  assign dac2_data = dac_data[2];
  assign dac3_data = dac_data[3];
  assign dac4_data = dac_data[4];
  assign dac5_data = dac_data[5];
  assign dac6_data = dac_data[6];
  assign dac7_data = dac_data[7];

  assign fwd_clk0 = fwd_clk[0];
  assign fwd_clk1 = fwd_clk[1];
  assign fwd_clk2 = fwd_clk[2];
  assign fwd_clk3 = fwd_clk[3];
  assign fwd_clk4 = fwd_clk[4];
  assign fwd_clk5 = fwd_clk[5];
  assign fwd_clk6 = fwd_clk[6];
  assign fwd_clk7 = fwd_clk[7];

endmodule
