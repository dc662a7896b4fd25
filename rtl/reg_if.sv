module reg_if (
  input  logic        reg_clk,
  input  logic        reg_rst_n_sync,
  input  logic        reg_srst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [13:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        core_srst_n,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [13:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  logic        req_seen;
  logic        req_rise;
  logic        req_waiting;
  logic        take;
  logic        req_level;
  logic        busy;
  logic        ack_sync;
  logic        hold_we;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] rdata_out;
  logic        req_sync;
  logic        front_ready;
  logic        ack_level;
  logic [31:0] rdata_hold;
  logic        acc_open;
  logic        acc_dropped;
  logic        acc_stale;

  // reg_clk side

  // sampled on every edge, reset or not, so a request held high through a reset shows no rising edge.
  always_ff @(posedge reg_clk) begin
    req_seen <= reg_req;
  end

  assign req_rise = reg_req & ~req_seen;
  assign take = (req_rise | req_waiting) & ~busy & ~ack_sync & reg_srst_n;

  // a rise in the last cycles of the reset, or while the core still shows its last acknowledge, waits
  // here. It is cleared only while reg_rst_n itself is asserted, so that a request raised just after
  // the port's release is still taken, and a rise seen at power-up is forgotten during the reset.
  always_ff @(posedge reg_clk) begin
    req_waiting <= reg_rst_n_sync & (req_rise | req_waiting) & ~take & reg_req;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_srst_n) begin
      req_level <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (take) begin
        req_level <= 1'b1;
        busy <= 1'b1;
      end else begin
        if (busy & ack_sync & ~reg_req) begin
          req_level <= 1'b0;
        end
        if (busy & ~req_level & ~ack_sync) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // held request
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // the core's read data is stable from before its acknowledge level rises, so the copy taken on
  // the edge that sees the synchronized acknowledge is clean. Earlier copies are never shown.
  always_ff @(posedge reg_clk) begin
    if (!reg_srst_n) begin
      rdata_out <= '0;
    end else if (busy & ~ack_sync) begin
      rdata_out <= rdata_hold;
    end
  end

  sync_2ff u_ack_sync (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  assign reg_ack = busy & ack_sync;
  assign reg_rdata = rdata_out;

  // core_clk side

  sync_2ff u_req_sync (
    .clk (core_clk),
    .d   (req_level),
    .q   (req_sync)
  );

  // the front end's reset is asserted at once but reaches req_level only after two reg_clk edges.
  // its asynchronous level is therefore passed over as well, and no request is taken while it is
  // seen, or a random request from power-up could run after a short core reset.
  sync_2ff u_reset_sync (
    .clk (core_clk),
    .d   (reg_rst_n_sync),
    .q   (front_ready)
  );

  // the held request is copied while no request is seen, last on the second edge after R0, so
  // the crossing ends in these registers and the decode on C3 starts from core registers.
  always_ff @(posedge core_clk) begin
    if (!req_sync) begin
      acc_we <= hold_we;
      acc_addr <= hold_addr;
      acc_wdata <= hold_wdata;
    end
  end

  // an access whose request falls before it is done was dropped by a reset of the front end. It
  // ends without an acknowledge, because a request raised after that reset would otherwise take it.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      acc_open <= 1'b0;
      acc_stale <= 1'b0;
    end else if (acc_done) begin
      acc_open <= 1'b0;
      acc_stale <= 1'b0;
    end else begin
      acc_open <= acc_open | acc_valid;
      acc_stale <= acc_dropped;
    end
  end

  assign acc_dropped = acc_stale | (acc_open & ~req_sync);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      ack_level <= 1'b0;
    end else if (acc_done & ~acc_dropped) begin
      ack_level <= 1'b1;
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      rdata_hold <= '0;
    end else if (acc_done) begin
      rdata_hold <= acc_rdata;
    end
  end

  assign acc_valid = req_sync & ~ack_level & core_srst_n & front_ready;

endmodule
