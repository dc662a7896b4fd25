module droop_adapt
  import ffe_pkg::NUM_TAPS;
(
  input  logic            core_clk,
  input  logic            srst_n,

  input  logic            pass_start,
  input  logic [1:0]      cap_lane,
  input  logic [3:0]      cap_spacing,
  input  logic [9:0]      cap_cursor,
  input  logic [3:0]      adapt_step,
  input  logic [1:0]      cap_state,
  input  logic            cap_abort,

  output logic            cap_rd_en,
  output logic [7:0]      cap_rd_row,
  input  logic [63:0]     cap_rd_data,

  output logic            tap_req,
  output logic [5:0]      tap_addr,
  output logic            tap_we,
  output logic [27:0]     tap_wdata,
  input  logic            tap_grant,
  input  logic [27:0]     tap_rdata,

  output logic [3:0]      adapt_load_req,
  output logic            adapt_commit_req,
  output logic            adapt_release,
  output logic            pass_busy,
  output logic [3:0][7:0] pass_count
);

  localparam logic [1:0] CAP_DONE = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DONE,
    CAP_READ,
    CAP_DATA,
    TAP_WAIT,
    UPDATE,
    WRITE,
    FINISH
  } state_t;

  state_t             state;
  logic [1:0]         lane;
  logic [3:0]         spacing;
  logic [3:0]         step;
  logic [9:0]         index;
  logic [2:0]         tap;
  logic               aborted;
  logic signed [15:0] sample;
  logic               write_en;
  logic [27:0]        new_word;

  logic signed [9:0]  weight;
  logic signed [15:0] target;
  logic signed [10:0] raised;
  logic signed [10:0] lowered;
  logic signed [9:0]  weight_up;
  logic signed [9:0]  weight_down;
  logic signed [9:0]  weight_next;

  // pass sequence
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      state <= IDLE;
      tap_req <= 1'b0;
      aborted <= 1'b0;
      adapt_load_req <= '0;
      adapt_commit_req <= 1'b0;
      adapt_release <= 1'b0;
      pass_count <= '0;
    end else begin
      adapt_load_req <= '0;
      adapt_commit_req <= 1'b0;
      adapt_release <= 1'b0;
      if (cap_abort) begin
        aborted <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (pass_start) begin
            aborted <= 1'b0;
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (aborted | cap_abort) begin
            state <= IDLE;
          end else if (cap_state == CAP_DONE) begin
            state <= CAP_READ;
          end
        end
        CAP_READ: begin
          state <= (aborted | cap_abort) ? IDLE : CAP_DATA;
        end
        CAP_DATA: begin
          if (aborted | cap_abort) begin
            state <= IDLE;
          end else begin
            tap_req <= 1'b1;
            state <= TAP_WAIT;
          end
        end
        TAP_WAIT: begin
          if (tap_grant) begin
            tap_req <= 1'b0;
            state <= UPDATE;
          end else if (aborted | cap_abort) begin
            tap_req <= 1'b0;
            state <= IDLE;
          end
        end
        UPDATE: begin
          state <= WRITE;
        end
        WRITE: begin
          if (aborted | cap_abort) begin
            state <= IDLE;
          end else if (tap == 3'(NUM_TAPS - 1)) begin
            state <= FINISH;
          end else begin
            state <= CAP_READ;
          end
        end
        default: begin
          adapt_load_req <= 4'(1) << lane;
          adapt_commit_req <= 1'b1;
          adapt_release <= 1'b1;
          pass_count[lane] <= pass_count[lane] + 8'd1;
          state <= IDLE;
        end
      endcase
    end
  end

  assign pass_busy = state != IDLE;

  // pass settings and tap walk
  always_ff @(posedge core_clk) begin
    if (state == IDLE && pass_start) begin
      lane <= cap_lane;
      spacing <= cap_spacing;
      step <= adapt_step;
      index <= cap_cursor - {5'd0, cap_spacing, 1'b0};
      tap <= '0;
    end else if (state == WRITE) begin
      index <= index + {6'd0, spacing};
      tap <= tap + 3'd1;
    end
  end

  // capture sample c + (k - 2) u
  assign cap_rd_en = state == CAP_READ;
  assign cap_rd_row = index[9:2];

  always_ff @(posedge core_clk) begin
    if (state == CAP_DATA) begin
      sample <= cap_rd_data[16*index[1:0] +: 16];
    end
  end

  // sign-sign update of the word just read
  assign weight = tap_rdata[9:0];
  assign target = tap_rdata[25:10];
  assign raised = 11'(weight) + 11'({1'b0, step});
  assign lowered = 11'(weight) - 11'({1'b0, step});
  assign weight_up = (raised > 11'sd511) ? 10'sd511 : raised[9:0];
  assign weight_down = (lowered < -11'sd512) ? -10'sd512 : lowered[9:0];

  always_comb begin
    if (sample > target) begin
      weight_next = weight_down;
    end else if (sample < target) begin
      weight_next = weight_up;
    end else begin
      weight_next = weight;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == UPDATE) begin
      new_word <= {tap_rdata[27:10], weight_next};
      write_en <= tap_rdata[26];
    end
  end

  assign tap_addr = {lane, 1'b0, tap};
  assign tap_we = state == WRITE && write_en;
  assign tap_wdata = new_word;

endmodule
