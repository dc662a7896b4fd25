module scan_dut #(
  parameter int CHAINS = 6
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // every domain shifts on the same 100 MHz clock
  txffe u_top (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .cap_rst_n  (1'b1),
    .reg_rst_n  (1'b1),
    .reg_clk    (clk),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .cap_clk    (clk),
    .cap_valid  (1'b0),
    .cap_data   ('0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .dac0_data  (),
    .dac1_data  (),
    .dac2_data  (),
    .dac3_data  (),
    .dac4_data  (),
    .dac5_data  (),
    .dac6_data  (),
    .dac7_data  (),
    .fwd_clk0   (),
    .fwd_clk1   (),
    .fwd_clk2   (),
    .fwd_clk3   (),
    .fwd_clk4   (),
    .fwd_clk5   (),
    .fwd_clk6   (),
    .fwd_clk7   ()
  );

endmodule
