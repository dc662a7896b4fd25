module cfg_regs
  import ffe_pkg::NUM_TAPS;
  import ffe_pkg::TBL_W;
(
  input  logic             core_clk,
  input  logic             srst_n,

  input  logic             acc_valid,
  input  logic             acc_we,
  input  logic [13:0]      acc_addr,
  input  logic [31:0]      acc_wdata,
  output logic             acc_done,
  output logic [31:0]      acc_rdata,

  output logic [3:0]       lane_run,
  output logic [3:0][17:0] lane_cfg,
  output logic [3:0][30:0] lane_seed,
  output logic [3:0]       pat_acc_en,
  output logic             pat_acc_we,
  output logic [1:0]       pat_acc_bank,
  output logic [7:0]       pat_acc_row,
  output logic [63:0]      pat_acc_wdata,
  input  logic [3:0][63:0] pat_acc_rdata,

  output logic [3:0]       load_req,
  output logic             commit_req,
  output logic             hold,
  input  logic [3:0]       load_pending,
  input  logic             commit_pending,
  input  logic             build_busy,
  input  logic [3:0]       shadow_valid,
  input  logic             commit_refused,

  output logic             tap_req,
  output logic             tap_we,
  output logic [5:0]       tap_addr,
  output logic [27:0]      tap_wdata,
  input  logic             tap_grant,
  input  logic [27:0]      tap_rdata,

  output logic             cap_start,
  output logic             cap_release,
  input  logic [1:0]       cap_state,
  input  logic             cap_busy,
  input  logic             cap_in_reset,
  input  logic             cap_abort,
  output logic             cap_rd_req,
  output logic [7:0]       cap_rd_row,
  input  logic             cap_rd_grant,
  input  logic [63:0]      cap_rd_data,

  output logic             pass_start,
  output logic [1:0]       cap_lane,
  output logic [3:0]       cap_spacing,
  output logic [9:0]       cap_cursor,
  output logic [3:0]       adapt_enable,
  output logic [3:0]       adapt_step,
  input  logic             pass_busy,
  input  logic [3:0][7:0]  pass_count
);

  localparam logic [31:0] ID_VALUE = 32'h5458_4645;
  localparam logic [1:0] CAP_DONE = 2'd2;
  localparam logic [17:0] LANE_CFG_BITS = 18'h3_ff77;

  typedef enum logic [2:0] {
    IDLE,
    PAT_WAIT,
    PAT_DATA,
    TAP_WAIT,
    TAP_DATA,
    CAP_WAIT,
    CAP_DATA
  } state_t;

  state_t      state;
  logic [6:0]  error;
  logic [31:0] staging;

  logic        is_low;
  logic        is_lane;
  logic        is_tap;
  logic        is_cap;
  logic        is_pat;
  logic        reg_hit;
  logic        unmapped;
  logic        start;
  logic        start_write;
  logic        pat_running;
  logic        tap_refused;
  logic        cap_not_done;
  logic        cap_refused;
  logic        immediate;
  logic [31:0] reg_value;
  logic [31:0] status;
  logic [6:0]  error_set;
  logic [6:0]  error_clear;
  logic [1:0]  lane;

  // address decode
  assign is_low = acc_addr[13:4] == 10'h000 && acc_addr[3:0] <= 4'h8;
  assign is_lane = acc_addr[13:4] == 10'h001 && !acc_addr[1];
  assign is_tap = acc_addr[13:6] == 8'h10;
  assign is_cap = acc_addr[13:9] == 5'h04;
  assign is_pat = acc_addr[13] && acc_addr[2:0] < 3'd6;
  assign reg_hit = is_low | is_lane;
  assign unmapped = ~(reg_hit | is_tap | is_cap | is_pat);

  assign start = acc_valid && state == IDLE;
  assign start_write = start & acc_we;
  assign lane = is_tap ? acc_addr[5:4] : acc_addr[12:11];
  assign pat_running = lane_run[lane];
  assign tap_refused = acc_we & adapt_enable[lane];
  assign cap_not_done = cap_state != CAP_DONE;
  assign cap_refused = cap_busy | pass_busy | (acc_wdata[29] & ~adapt_enable[acc_wdata[1:0]]);

  // accesses finished on the cycle they start
  assign immediate = reg_hit
                   | unmapped
                   | (is_pat & (pat_running | acc_we))
                   | (is_tap & tap_refused)
                   | (is_cap & (acc_we | cap_not_done));

  // register read
  assign status = {17'd0,
                   cap_in_reset,
                   pass_busy,
                   cap_state,
                   |load_pending,
                   commit_pending,
                   build_busy,
                   shadow_valid,
                   lane_run};

  always_comb begin
    reg_value = '0;
    if (is_lane) begin
      if (acc_addr[0]) begin
        reg_value = {1'b0, lane_seed[acc_addr[3:2]]};
      end else begin
        reg_value = {14'd0, lane_cfg[acc_addr[3:2]]};
      end
    end else begin
      case (acc_addr[3:0])
        4'h0: reg_value = ID_VALUE;
        4'h1: reg_value = {24'd0, 4'(TBL_W - 8), 4'(NUM_TAPS)};
        4'h2: reg_value = {28'd0, lane_run};
        4'h3: reg_value = status;
        4'h4: reg_value = {25'd0, error};
        4'h5: reg_value = {22'd0, hold, commit_pending, 4'd0, load_pending};
        4'h6: reg_value = {6'd0, cap_cursor, 8'd0, cap_spacing, 2'd0, cap_lane};
        4'h7: reg_value = {20'd0, adapt_step, 4'd0, adapt_enable};
        4'h8: reg_value = pass_count;
        default: reg_value = '0;
      endcase
    end
  end

  // completion and read data
  always_comb begin
    acc_done = 1'b0;
    acc_rdata = '0;
    case (state)
      IDLE: begin
        acc_done = acc_valid & immediate;
        if (reg_hit & ~acc_we) begin
          acc_rdata = reg_value;
        end
      end
      PAT_DATA: begin
        acc_done = 1'b1;
        if (acc_addr[0]) begin
          acc_rdata = pat_acc_rdata[lane][63:32];
        end else begin
          acc_rdata = pat_acc_rdata[lane][31:0];
        end
      end
      TAP_WAIT: begin
        acc_done = tap_grant & tap_we;
      end
      TAP_DATA: begin
        acc_done = 1'b1;
        acc_rdata = {4'd0, tap_rdata};
      end
      CAP_DATA: begin
        acc_done = 1'b1;
        if (acc_addr[0]) begin
          acc_rdata = cap_rd_data[63:32];
        end else begin
          acc_rdata = cap_rd_data[31:0];
        end
      end
      default: begin
        acc_done = 1'b0;
      end
    endcase
  end

  // access sequence
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      state <= IDLE;
      pat_acc_en <= '0;
      tap_req <= 1'b0;
      cap_rd_req <= 1'b0;
    end else begin
      pat_acc_en <= '0;
      case (state)
        IDLE: begin
          if (acc_valid & ~immediate) begin
            if (is_pat) begin
              pat_acc_en <= 4'(1) << lane;
              state <= PAT_WAIT;
            end else if (is_tap) begin
              tap_req <= 1'b1;
              state <= TAP_WAIT;
            end else begin
              cap_rd_req <= 1'b1;
              state <= CAP_WAIT;
            end
          end else if (start_write & is_pat & ~pat_running & acc_addr[0]) begin
            pat_acc_en <= 4'(1) << lane;
          end
        end
        PAT_WAIT: begin
          state <= PAT_DATA;
        end
        TAP_WAIT: begin
          if (tap_grant) begin
            tap_req <= 1'b0;
            state <= tap_we ? IDLE : TAP_DATA;
          end
        end
        CAP_WAIT: begin
          if (cap_rd_grant) begin
            cap_rd_req <= 1'b0;
            state <= CAP_DATA;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // memory request fields
  always_ff @(posedge core_clk) begin
    if (start) begin
      pat_acc_we <= acc_we;
      pat_acc_bank <= acc_addr[2:1];
      pat_acc_row <= acc_addr[10:3];
      pat_acc_wdata <= {acc_wdata, staging};
      tap_we <= acc_we;
      tap_addr <= acc_addr[5:0];
      tap_wdata <= acc_wdata[27:0];
      cap_rd_row <= acc_addr[8:1];
    end
  end

  // an even part only fills the staging register, and the odd part writes both halves.
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      staging <= '0;
    end else if (start_write & is_pat & ~pat_running & ~acc_addr[0]) begin
      staging <= acc_wdata;
    end
  end

  // control registers
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      lane_run <= '0;
      hold <= 1'b0;
      cap_lane <= '0;
      cap_spacing <= '0;
      cap_cursor <= '0;
      adapt_enable <= '0;
      adapt_step <= '0;
      for (int l = 0; l < 4; l++) begin
        lane_cfg[l] <= '0;
        lane_seed[l] <= '1;
      end
    end else if (start_write & is_low) begin
      case (acc_addr[3:0])
        4'h2: begin
          lane_run <= acc_wdata[3:0];
        end
        4'h5: begin
          hold <= acc_wdata[9];
        end
        4'h6: begin
          cap_lane <= acc_wdata[1:0];
          cap_spacing <= acc_wdata[7:4];
          cap_cursor <= acc_wdata[25:16];
        end
        4'h7: begin
          adapt_enable <= acc_wdata[3:0];
          adapt_step <= acc_wdata[11:8];
        end
        default: begin
        end
      endcase
    end else if (start_write & is_lane) begin
      if (acc_addr[0]) begin
        lane_seed[acc_addr[3:2]] <= acc_wdata[30:0];
      end else begin
        lane_cfg[acc_addr[3:2]] <= acc_wdata[17:0] & LANE_CFG_BITS;
      end
    end
  end

  // request pulses
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      load_req <= '0;
      commit_req <= 1'b0;
      cap_start <= 1'b0;
      pass_start <= 1'b0;
      cap_release <= 1'b0;
    end else begin
      load_req <= '0;
      commit_req <= 1'b0;
      cap_start <= 1'b0;
      pass_start <= 1'b0;
      cap_release <= 1'b0;
      if (start_write & is_low & acc_addr[3:0] == 4'h5) begin
        load_req <= acc_wdata[3:0];
        commit_req <= acc_wdata[8];
      end
      if (start_write & is_low & acc_addr[3:0] == 4'h6) begin
        cap_start <= acc_wdata[28] & ~cap_refused;
        pass_start <= acc_wdata[28] & acc_wdata[29] & ~cap_refused;
        cap_release <= acc_wdata[30] & ~pass_busy;
      end
    end
  end

  // sticky errors
  assign error_set[0] = start & is_pat & pat_running;
  assign error_set[1] = start & is_tap & tap_refused;
  assign error_set[2] = commit_refused;
  assign error_set[3] = start & is_cap & ~acc_we & cap_not_done;
  assign error_set[4] = start_write & is_low & acc_addr[3:0] == 4'h6 & acc_wdata[28] & cap_refused;
  assign error_set[5] = start & unmapped;
  assign error_set[6] = cap_abort;
  assign error_clear = (start_write & is_low & acc_addr[3:0] == 4'h4) ? acc_wdata[6:0] : 7'd0;

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

endmodule
