module tap_ram (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        adapt_req,
  input  logic [5:0]  adapt_addr,
  input  logic        adapt_we,
  input  logic [27:0] adapt_wdata,
  output logic        adapt_grant,

  input  logic        build_req,
  input  logic [5:0]  build_addr,
  output logic        build_grant,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [27:0] reg_wdata,
  output logic        reg_grant,

  output logic [27:0] rdata
);

  logic [1:0]  adapt_left;
  logic [3:0]  build_left;
  logic        free;
  logic        adapt_owns;
  logic        build_owns;
  logic        adapt_write;
  logic        ce;
  logic        we;
  logic [5:0]  addr;
  logic [27:0] wdata;

  // fixed priority, decided only while nobody owns the memory
  assign free = adapt_left == 2'd0 && build_left == 4'd0;
  assign adapt_grant = free & adapt_req;
  assign build_grant = free & ~adapt_req & build_req;
  assign reg_grant = free & ~adapt_req & ~build_req & reg_req;

  // the adapter keeps the memory for its read, update and write-back cycles, and the builder for
  // its sixteen reads, so neither sequence can be split by another user.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      adapt_left <= '0;
      build_left <= '0;
    end else begin
      if (adapt_grant) begin
        adapt_left <= 2'd2;
      end else if (adapt_left != 2'd0) begin
        adapt_left <= adapt_left - 2'd1;
      end
      if (build_grant) begin
        build_left <= 4'd15;
      end else if (build_left != 4'd0) begin
        build_left <= build_left - 4'd1;
      end
    end
  end

  assign adapt_owns = adapt_grant | (adapt_left != 2'd0);
  assign build_owns = build_grant | (build_left != 4'd0);
  assign adapt_write = adapt_left == 2'd1 && adapt_we;

  // memory port
  assign ce = adapt_grant | adapt_write | build_owns | reg_grant;
  assign we = adapt_write | (reg_grant & reg_we);

  always_comb begin
    if (adapt_owns) begin
      addr = adapt_addr;
    end else if (build_owns) begin
      addr = build_addr;
    end else begin
      addr = reg_addr;
    end
  end

  assign wdata = adapt_write ? adapt_wdata : reg_wdata;

  fakeram7_64x28 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
