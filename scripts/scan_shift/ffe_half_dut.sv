module scan_dut #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  ffe_half u_half (
    .core_clk    (clk),
    .core_srst_n (1'b1),
    .sym_in      ('0),
    .tbl_we      (1'b0),
    .tbl_addr    ('0),
    .tbl_wdata   ('0),
    .tbl_commit  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .dac_data    (),
    .fwd_clk     ()
  );

endmodule
