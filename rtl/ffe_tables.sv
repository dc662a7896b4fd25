module ffe_tables
  import ffe_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                srst_n,
  input  logic                                scan_en,
  input  logic                                write,
  input  logic [5:0]                          addr,
  input  logic [TBL_W-1:0]                    wdata,
  input  logic                                commit,
  output logic [15:0][TBL_W:0]                main_table,
  output logic [NUM_TAPS-3:0][3:0][TBL_W-1:0] tap_table
);

  localparam logic [TBL_W:0] MAIN_ZERO = {1'b1, {TBL_W{1'b0}}};
  localparam logic [TBL_W-1:0] TAP_ZERO = {1'b1, {(TBL_W-1){1'b0}}};

  // shadow entries
  logic [TBL_W-1:0] shadow [TBL_ENTRIES];
  logic [TBL_W-1:0] shadow_data;

  assign shadow_data = srst_n ? wdata : '0;

  for (genvar e = 0; e < TBL_ENTRIES; e++) begin : entry
    logic load;
    logic entry_clk;
    logic [TBL_W-1:0] value;

    assign load = !srst_n || (write && addr == 6'(e));

    clock_gate u_gate (
      .clk       (core_clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= shadow_data;
    end

    assign shadow[e] = value;
  end

  // The active copy holds offset-binary values (sign bit inverted), and the main table already includes
  // the first post-cursor tap, which reads the same previous symbol. Every output then adds NUM_TAPS - 1
  // unsigned terms.
  logic active_load;
  logic active_clk;
  logic [15:0][TBL_W:0] main_next;
  logic [NUM_TAPS-3:0][3:0][TBL_W-1:0] tap_next;

  assign active_load = !srst_n || commit;

  clock_gate u_active_gate (
    .clk       (core_clk),
    .enable    (active_load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // main and first post tap
  for (genvar p = 0; p < 4; p++) begin : previous
    for (genvar c = 0; c < 4; c++) begin : current
      logic signed [TBL_W:0] combined;

      assign combined = $signed(shadow[4*p+c]) + $signed(shadow[24+p]);
      assign main_next[4*p+c] = {~combined[TBL_W], combined[TBL_W-1:0]};
    end
  end

  // remaining taps
  for (genvar i = 0; i < NUM_TAPS - 2; i++) begin : tap
    localparam int BASE = i < 2 ? 16 + 4 * i : 20 + 4 * i;

    for (genvar s = 0; s < 4; s++) begin : level
      assign tap_next[i][s] = {~shadow[BASE+s][TBL_W-1], shadow[BASE+s][TBL_W-2:0]};
    end
  end

  always_ff @(posedge active_clk) begin
    if (!srst_n) begin
      main_table <= {16{MAIN_ZERO}};
      tap_table <= {(NUM_TAPS-2)*4{TAP_ZERO}};
    end else begin
      main_table <= main_next;
      tap_table <= tap_next;
    end
  end

endmodule
