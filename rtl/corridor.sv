module corridor
  import lane_pkg::*;
  import ffe_pkg::TBL_W;
(
  input  logic                            core_clk,
  input  logic [3:0][LANE_BITS-1:0]       lane_word_in,
  input  logic [3:0][1:0]                 next_sym0_in,
  input  logic [7:0]                      tbl_we_in,
  input  logic [5:0]                      tbl_addr_in,
  input  logic [TBL_W-1:0]                tbl_wdata_in,
  input  logic                            tbl_commit_in,
  input  logic                            srst_n_in,
  output logic [7:0][LANE_BITS-1:0]       half_sym,
  output logic [7:0]                      half_tbl_we,
  output logic [5:0]                      tbl_addr,
  output logic [TBL_W-1:0]                tbl_wdata,
  output logic                            tbl_commit,
  output logic                            core_srst_n
);

  // edge 5, 97 symbols a lane
  logic [3:0][LANE_BITS+1:0] lane_q;

  always_ff @(posedge core_clk) begin
    for (int l = 0; l < 4; l++) begin
      lane_q[l] <= {next_sym0_in[l], lane_word_in[l]};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : pair
    assign half_sym[2*l] = lane_q[l][LANE_BITS-1:0];
    assign half_sym[2*l+1] = lane_q[l][LANE_BITS+1:2];
  end

  // table bus and reset, same depth as the symbols
  always_ff @(posedge core_clk) begin
    half_tbl_we <= tbl_we_in;
    tbl_addr <= tbl_addr_in;
    tbl_wdata <= tbl_wdata_in;
    tbl_commit <= tbl_commit_in;
    core_srst_n <= srst_n_in;
  end

endmodule
