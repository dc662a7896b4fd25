module fwd_clk_gen
  import ffe_pkg::*;
(
  input  logic core_clk,
  input  logic enable,
  input  logic scan_en,
  output logic fwd_clk
);

  logic [2*FWD_DELAY_PAIRS:0] chain;

  clock_gate u_fwd_icg (
    .clk       (core_clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (chain[0])
  );

  // Inverter pairs stand for the output register's clock-to-output, so the delay tracks it across corners.
  INVx2_ASAP7_75t_R u_fwd_inv [2*FWD_DELAY_PAIRS-1:0] (
    .A (chain[2*FWD_DELAY_PAIRS-1:0]),
    .Y (chain[2*FWD_DELAY_PAIRS:1])
  );

  assign fwd_clk = chain[2*FWD_DELAY_PAIRS];

endmodule
