module tbl_build
  import ffe_pkg::NUM_TAPS;
  import ffe_pkg::TBL_ENTRIES;
(
  input  logic        core_clk,
  input  logic        srst_n,

  input  logic [3:0]  load_req,
  input  logic [3:0]  adapt_load_req,
  input  logic        commit_req,
  input  logic        adapt_commit_req,
  input  logic        hold,

  output logic        tap_req,
  output logic [5:0]  tap_addr,
  input  logic        tap_grant,
  input  logic [27:0] tap_rdata,

  output logic [7:0]  tbl_we,
  output logic [5:0]  tbl_addr,
  output logic [9:0]  tbl_wdata,
  output logic        tbl_commit,

  output logic [3:0]  load_pending,
  output logic        commit_pending,
  output logic        build_busy,
  output logic [3:0]  shadow_valid,
  output logic        commit_refused
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    READ,
    WRITE,
    DRAIN
  } state_t;

  state_t      state;
  logic [3:0]  pending;
  logic        commit_wait;
  logic [1:0]  lane;
  logic [1:0]  next_lane;
  logic [4:0]  word;
  logic        store_en;
  logic [3:0]  store_word;
  logic [5:0]  entry;

  // a lane's words
  logic signed [9:0] weight [NUM_TAPS];
  logic signed [9:0] level [4];
  logic [27:0]       adjust [4];

  // entry pipeline
  logic signed [9:0]  sel_weight;
  logic signed [9:0]  sel_level;
  logic signed [6:0]  sel_adjust;
  logic               op_valid;
  logic signed [9:0]  op_weight;
  logic signed [9:0]  op_level;
  logic signed [6:0]  op_adjust;
  logic [5:0]         op_addr;
  logic               prod_valid;
  logic signed [14:0] part_low;
  logic signed [14:0] part_high;
  logic signed [6:0]  prod_adjust;
  logic [5:0]         prod_addr;
  logic signed [21:0] total;
  logic signed [12:0] sum;
  logic signed [9:0]  entry_value;

  always_comb begin
    next_lane = 2'd3;
    for (int l = 3; l >= 0; l--) begin
      if (pending[l]) begin
        next_lane = 2'(l);
      end
    end
  end

  // load and commit sequence
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      state <= IDLE;
      pending <= '0;
      commit_wait <= 1'b0;
      shadow_valid <= '0;
      tbl_commit <= 1'b0;
      commit_refused <= 1'b0;
      tap_req <= 1'b0;
      lane <= '0;
      word <= '0;
      entry <= '0;
    end else begin
      tbl_commit <= 1'b0;
      commit_refused <= 1'b0;
      pending <= pending | load_req | adapt_load_req;
      commit_wait <= commit_wait | commit_req | adapt_commit_req;
      case (state)
        IDLE: begin
          if (pending != 4'd0) begin
            lane <= next_lane;
            pending <= (pending & ~(4'(1) << next_lane)) | load_req | adapt_load_req;
            tap_req <= 1'b1;
            word <= '0;
            state <= REQUEST;
          end else if (commit_wait & ~hold) begin
            tbl_commit <= &shadow_valid;
            commit_refused <= ~&shadow_valid;
            commit_wait <= commit_req | adapt_commit_req;
          end
        end
        REQUEST: begin
          if (tap_grant) begin
            tap_req <= 1'b0;
            word <= 5'd1;
            state <= READ;
          end
        end
        READ: begin
          if (word != 5'd16) begin
            word <= word + 5'd1;
          end else begin
            entry <= '0;
            state <= WRITE;
          end
        end
        WRITE: begin
          entry <= entry + 6'd1;
          if (entry == 6'(TBL_ENTRIES - 1)) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (!op_valid && !prod_valid) begin
            shadow_valid[lane] <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign tap_addr = {lane, word[3:0]};
  assign load_pending = pending;
  assign commit_pending = commit_wait;
  assign build_busy = state != IDLE;

  // store the burst, one word a cycle after its read
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      store_en <= 1'b0;
    end else begin
      store_en <= (state == REQUEST && tap_grant) || (state == READ && word != 5'd16);
    end
    store_word <= word[3:0];
  end

  always_ff @(posedge core_clk) begin
    if (store_en) begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (store_word == 4'(k)) begin
          weight[k] <= tap_rdata[9:0];
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (store_word == 4'(8 + s)) begin
          level[s] <= tap_rdata[9:0];
        end
        if (store_word == 4'(12 + s)) begin
          adjust[s] <= tap_rdata;
        end
      end
    end
  end

  // operands of the entry: main tap first at 4p + c, then 16 + 4m + s
  always_comb begin
    logic [5:0] offset;
    logic [3:0] tap;
    offset = entry - 6'd16;
    tap = (offset[5:2] < 4'd2) ? offset[5:2] : offset[5:2] + 4'd1;
    sel_weight = weight[2];
    sel_level = level[entry[1:0]];
    sel_adjust = '0;
    if (entry < 6'd16) begin
      for (int p = 0; p < 4; p++) begin
        if (entry[3:2] == 2'(p)) begin
          sel_adjust = adjust[entry[1:0]][7*p +: 7];
        end
      end
    end else begin
      for (int k = 0; k < NUM_TAPS; k++) begin
        if (tap == 4'(k)) begin
          sel_weight = weight[k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      op_valid <= 1'b0;
      prod_valid <= 1'b0;
      tbl_we <= '0;
    end else begin
      op_valid <= state == WRITE;
      prod_valid <= op_valid;
      tbl_we <= prod_valid ? 8'(2'b11) << {lane, 1'b0} : 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    op_weight <= sel_weight;
    op_level <= sel_level;
    op_adjust <= sel_adjust;
    op_addr <= entry;
    part_low <= op_weight * $signed({1'b0, op_level[4:0]});
    part_high <= op_weight * $signed(op_level[9:5]);
    prod_adjust <= op_adjust;
    prod_addr <= op_addr;
    tbl_addr <= prod_addr;
    tbl_wdata <= entry_value;
  end

  // the product is split over l[4:0] and l[9:5] to fit the period. The adjustment joins the sum at
  // weight 512, which gives the same result as adding it after the shift.
  assign total = 22'(part_low) + (22'(part_high) <<< 5) + (22'(prod_adjust) <<< 9);
  assign sum = total[21:9];

  always_comb begin
    if (sum > 13'sd511) begin
      entry_value = 10'sd511;
    end else if (sum < -13'sd512) begin
      entry_value = -10'sd512;
    end else begin
      entry_value = sum[9:0];
    end
  end

endmodule
