module reset_gen (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync,
  output logic srst_n
);

  logic srst_n_early;
  logic srst_n_late;

  reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  // two plain stages so that every synchronous reset is timed from a register
  always_ff @(posedge clk) begin
    srst_n_early <= rst_n_sync;
    srst_n_late <= srst_n_early;
  end

  assign srst_n = srst_n_late;

endmodule
