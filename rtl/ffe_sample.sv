module ffe_sample
  import ffe_pkg::*;
(
  input  logic                                core_clk,
  input  logic [NUM_TAPS-1:0][1:0]            symbol,
  input  logic [15:0][TBL_W:0]                main_table,
  input  logic [NUM_TAPS-3:0][3:0][TBL_W-1:0] tap_table,
  output logic [7:0]                          sample
);

  // lookups
  logic [NUM_TAPS-2:0][SUM_W-2:0] term;

  for (genvar i = 0; i < NUM_TAPS - 2; i++) begin : tap
    localparam int K = i < 2 ? i : i + 2;

    assign term[i] = (SUM_W-1)'(tap_table[i][symbol[K]]);
  end

  assign term[NUM_TAPS-2] = (SUM_W-1)'(main_table[{symbol[3], symbol[2]}]);

  // carry-save tree, edge 7
  // Neither word of the tree reaches bit 12 with at most seven terms, so the tree is 12 bits wide and only
  // the final add gets the 13th bit. The carry word's low bit is always 0 and gets no register.
  logic [SUM_W-2:0] sum;
  // verilator lint_off UNUSEDSIGNAL
  logic [SUM_W-2:0] carry;
  // verilator lint_on UNUSEDSIGNAL
  logic [SUM_W-2:0] sum_q;
  logic [SUM_W-2:1] carry_q;

  ffe_csa #(
    .COUNT (NUM_TAPS - 1),
    .WIDTH (SUM_W - 1)
  ) u_csa (
    .term  (term),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge core_clk) begin
    sum_q <= sum;
    carry_q <= carry[SUM_W-2:1];
  end

  // add, offset and saturate, edge 8
  logic [SUM_W-1:0] total;
  logic signed [SUM_W:0] level;

  assign total = SUM_W'(sum_q) + SUM_W'({carry_q, 1'b0});
  assign level = $signed({1'b0, total}) - (SUM_W+1)'(OUT_OFFSET);

  always_ff @(posedge core_clk) begin
    if (level < 0) begin
      sample <= 8'd0;
    end else if (level > 255) begin
      sample <= 8'd255;
    end else begin
      sample <= level[7:0];
    end
  end

endmodule
