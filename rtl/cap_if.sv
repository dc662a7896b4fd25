module cap_if (
  input  logic        core_clk,
  input  logic        core_srst_n,
  input  logic        cap_clk,
  input  logic        cap_srst_n,
  input  logic        cap_valid,
  input  logic [15:0] cap_data,

  input  logic        start,
  input  logic        release_req,
  input  logic        adapt_release,
  output logic [1:0]  state,
  output logic        busy,
  output logic        in_reset,
  output logic        abort,

  input  logic        adapt_rd_en,
  input  logic [7:0]  adapt_rd_row,
  input  logic        reg_rd_req,
  input  logic [7:0]  reg_rd_row,
  output logic        reg_rd_grant,
  output logic [63:0] rd_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam logic [1:0] RELEASING = 2'd3;

  // core_clk side
  logic       arm;
  logic       start_pending;
  logic [4:0] low_count;
  logic       done_seen;
  logic       cap_srst_n_seen;
  logic       abort_now;

  // cap_clk side
  logic        arm_seen;
  logic        valid_in;
  logic [15:0] sample_in;
  logic        ready;
  logic        capturing;
  logic [9:0]  count;
  logic        done;
  logic        write_en;
  logic [63:0] write_mask;

  // read port
  logic       read_en;
  logic [7:0] read_row;
  logic       read_bank;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  // crossings
  sync_2ff u_arm_sync (
    .clk (cap_clk),
    .d   (arm),
    .q   (arm_seen)
  );

  sync_2ff u_done_sync (
    .clk (core_clk),
    .d   (done),
    .q   (done_seen)
  );

  sync_2ff u_reset_sync (
    .clk (core_clk),
    .d   (cap_srst_n),
    .q   (cap_srst_n_seen)
  );

  assign in_reset = ~cap_srst_n_seen;

  // arm control
  assign abort_now = (state == ARMED || state == DONE) && (in_reset || (state == DONE && !done_seen));

  // arm stays low for at least 32 cycles after every release, abort or reset, which covers the
  // capture side's arm synchronizer and lets it see the low level before done is awaited.
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      state <= RELEASING;
      arm <= 1'b0;
      start_pending <= 1'b0;
      low_count <= '1;
      abort <= 1'b0;
    end else begin
      abort <= abort_now;
      if (start && (state == RELEASING || in_reset)) begin
        start_pending <= 1'b1;
      end
      if (in_reset || abort_now) begin
        state <= RELEASING;
        arm <= 1'b0;
        low_count <= '1;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= ARMED;
              arm <= 1'b1;
            end
          end
          ARMED: begin
            if (done_seen) begin
              state <= DONE;
            end
          end
          DONE: begin
            if (release_req || adapt_release) begin
              state <= RELEASING;
              arm <= 1'b0;
              low_count <= '1;
            end
          end
          default: begin
            if (low_count != 0) begin
              low_count <= low_count - 5'd1;
            end else if (!done_seen) begin
              state <= start_pending ? ARMED : IDLE;
              arm <= start_pending;
              start_pending <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  assign busy = state == ARMED || state == DONE || start_pending;

  // sample input registers
  always_ff @(posedge cap_clk) begin
    valid_in <= cap_valid;
    sample_in <= cap_data;
  end

  // capture sequence
  always_ff @(posedge cap_clk) begin
    if (!cap_srst_n) begin
      ready <= 1'b0;
      capturing <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else if (!arm_seen) begin
      ready <= 1'b1;
      capturing <= 1'b0;
      done <= 1'b0;
    end else if (ready) begin
      ready <= 1'b0;
      capturing <= 1'b1;
      count <= '0;
    end else if (write_en) begin
      count <= count + 10'd1;
      if (count == 10'd1023) begin
        capturing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign write_en = capturing & valid_in & arm_seen;
  assign write_mask = 64'hffff << {count[1:0], 4'd0};

  // sample i goes to bank i[9], row i[8:2], lane i[1:0]
  cap_ram u_bank0 (
    .wclk  (cap_clk),
    .wen   (write_en & ~count[9]),
    .waddr (count[8:2]),
    .wdata ({4{sample_in}}),
    .wmask (write_mask),
    .rclk  (core_clk),
    .ren   (read_en & ~read_row[7]),
    .raddr (read_row[6:0]),
    .rdata (bank0_data)
  );

  cap_ram u_bank1 (
    .wclk  (cap_clk),
    .wen   (write_en & count[9]),
    .waddr (count[8:2]),
    .wdata ({4{sample_in}}),
    .wmask (write_mask),
    .rclk  (core_clk),
    .ren   (read_en & read_row[7]),
    .raddr (read_row[6:0]),
    .rdata (bank1_data)
  );

  // core read, adapter first
  assign reg_rd_grant = reg_rd_req & ~adapt_rd_en;
  assign read_en = adapt_rd_en | reg_rd_req;
  assign read_row = adapt_rd_en ? adapt_rd_row : reg_rd_row;

  always_ff @(posedge core_clk) begin
    if (read_en) begin
      read_bank <= read_row[7];
    end
  end

  assign rd_data = read_bank ? bank1_data : bank0_data;

endmodule
