module lane_src
  import lane_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 srst_n,
  input  logic                 run,
  input  logic [17:0]          cfg,
  input  logic [30:0]          seed,
  input  logic                 acc_en,
  input  logic                 acc_we,
  input  logic [1:0]           acc_bank,
  input  logic [7:0]           acc_row,
  input  logic [63:0]          acc_wdata,
  output logic [63:0]          acc_rdata,
  output logic [LANE_BITS-1:0] lane_word,
  output logic [1:0]           next_sym0
);

  localparam int GROUP = 16;
  localparam int GROUPS = LANE_SYMS / GROUP;

  // configuration
  lane_cfg_t  cfg_in;
  logic [2:0] source_q;
  logic       cfg_load;
  logic [2:0] source;
  logic [3:1] valid;
  logic       use_pattern;
  logic       use_level;
  logic       use_binary;
  logic       use_quaternary;
  logic       gray_on;
  logic       precode_on;
  logic [1:0] level;
  logic [7:0] last_row;

  assign cfg_in = cfg;

  // hold the configuration until the last word of a run has left edge 4, so that a write made
  // during the run cannot reach the words still in flight after the stop
  assign cfg_load = !run && valid == '0;
  assign source = cfg_load ? cfg_in.source : source_q;

  always_ff @(posedge core_clk) begin
    if (cfg_load) begin
      source_q <= cfg_in.source;
      use_pattern <= cfg_in.source == SRC_USER;
      use_level <= cfg_in.source == SRC_CONST;
      use_binary <= cfg_in.source < SRC_USER && !cfg_in.q;
      use_quaternary <= cfg_in.source < SRC_USER && cfg_in.q;
      gray_on <= cfg_in.gray && (cfg_in.source == SRC_USER || (cfg_in.q && cfg_in.source != SRC_CONST));
      precode_on <= cfg_in.precode;
      level <= cfg_in.level;
      last_row <= cfg_in.last_row;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], run};
    end
  end

  // generators
  logic [5:0][LANE_BITS-1:0] block;
  logic [LANE_BITS-1:0]      prbs_next;
  logic [LANE_BITS-1:0]      prbs_word;

  // only the selected generator is seeded. the others load zero and stay there, since each is
  // linear, so the word is the OR of all six and needs no select.
  for (genvar p = 0; p < 6; p++) begin : prbs
    localparam int DEGREE = prbs_degree(3'(p));
    localparam logic [PRBS_STATE-1:0][PRBS_STATE-1:0] NARROW = prbs_step(3'(p), LANE_SYMS);
    localparam logic [PRBS_STATE-1:0][PRBS_STATE-1:0] WIDE = prbs_step(3'(p), LANE_BITS);

    logic [DEGREE-1:0] state;
    logic [DEGREE-1:0] narrow_next;
    logic [DEGREE-1:0] wide_next;

    if (p == int'(SRC_PRBS13)) begin : masked
      localparam logic [LANE_BITS-1:0][12:0] MASKS = prbs13_masks();

      for (genvar j = 0; j < LANE_BITS; j++) begin : bits
        assign block[p][j] = ^(state & MASKS[j]);
      end
    end else begin : doubled
      localparam int TAP = prbs_tap(3'(p));
      localparam logic [LANE_BITS-1:0][7:0] STRIDES = prbs_strides(DEGREE);

      assign block[p] = prbs_block(PRBS_STATE'(state), DEGREE, TAP, STRIDES);
    end

    // next state straight from the state, four xor levels at most
    for (genvar m = 0; m < DEGREE; m++) begin : step
      assign narrow_next[m] = ^(state & NARROW[m][DEGREE-1:0]);
      assign wide_next[m] = ^(state & WIDE[m][DEGREE-1:0]);
    end

    // word 0 comes from the seed loaded while stopped
    always_ff @(posedge core_clk) begin
      if (!run) begin
        state <= source == 3'(p) ? DEGREE'(prbs_seed(seed, DEGREE)) : '0;
      end else if (use_quaternary) begin
        state <= wide_next;
      end else begin
        state <= narrow_next;
      end
    end
  end

  always_comb begin
    prbs_next = '0;
    for (int p = 0; p < 6; p++) begin
      prbs_next = prbs_next | block[p];
    end
  end

  // edge 1
  always_ff @(posedge core_clk) begin
    prbs_word <= prbs_next;
  end

  // pattern memories, edge 1 read
  logic [7:0]                 row;
  logic                       pattern_read;
  logic [7:0]                 pattern_addr;
  logic [PAT_PARTS-1:0][63:0] pattern_data;
  logic [1:0]                 acc_bank_q;

  assign pattern_read = run && use_pattern;
  assign pattern_addr = run ? row : acc_row;

  always_ff @(posedge core_clk) begin
    if (!run || row == last_row) begin
      row <= '0;
    end else begin
      row <= row + 8'd1;
    end
  end

  logic [PAT_PARTS-1:0] accessed;

  for (genvar b = 0; b < PAT_PARTS; b++) begin : bank
    assign accessed[b] = acc_en && acc_bank == 2'(b);
  end

  pat_ram u_pat0 (
    .clk   (core_clk),
    .ce    (pattern_read || accessed[0]),
    .we    (accessed[0] && acc_we),
    .addr  (pattern_addr),
    .wdata (acc_wdata),
    .rdata (pattern_data[0])
  );

  pat_ram u_pat1 (
    .clk   (core_clk),
    .ce    (pattern_read || accessed[1]),
    .we    (accessed[1] && acc_we),
    .addr  (pattern_addr),
    .wdata (acc_wdata),
    .rdata (pattern_data[1])
  );

  pat_ram u_pat2 (
    .clk   (core_clk),
    .ce    (pattern_read || accessed[2]),
    .we    (accessed[2] && acc_we),
    .addr  (pattern_addr),
    .wdata (acc_wdata),
    .rdata (pattern_data[2])
  );

  always_ff @(posedge core_clk) begin
    if (acc_en) begin
      acc_bank_q <= acc_bank;
    end
  end

  always_comb begin
    case (acc_bank_q)
      2'd0:    acc_rdata = pattern_data[0];
      2'd1:    acc_rdata = pattern_data[1];
      2'd2:    acc_rdata = pattern_data[2];
      default: acc_rdata = '0;
    endcase
  end

  // symbol forms and gray map
  logic [LANE_BITS-1:0] pattern_word;
  logic [LANE_BITS-1:0] coded_word;
  logic [LANE_BITS-1:0] source_word;

  assign pattern_word = pattern_data;

  for (genvar i = 0; i < LANE_SYMS; i++) begin : form
    logic [1:0] symbol;

    assign symbol[1] = (use_pattern && pattern_word[2*i+1])
                     | (use_level && level[1])
                     | (use_binary && prbs_word[i])
                     | (use_quaternary && prbs_word[2*i]);
    assign symbol[0] = (use_pattern && pattern_word[2*i])
                     | (use_level && level[0])
                     | (use_binary && prbs_word[i])
                     | (use_quaternary && prbs_word[2*i+1]);
    assign coded_word[2*i+1] = symbol[1];
    assign coded_word[2*i] = symbol[0] ^ (gray_on && symbol[1]);
  end

  // edge 2
  always_ff @(posedge core_clk) begin
    source_word <= coded_word;
  end

  // precode prefix within groups
  logic [LANE_SYMS-1:0][1:0] coded;
  logic [LANE_SYMS-1:0][1:0] term;
  logic [LANE_SYMS-1:0][1:0] prefix;
  logic [LANE_SYMS-1:0][1:0] prefix_word;

  assign coded = source_word;

  // P(i) = (-1)^i (S(i) - P(-1)), where S is the running sum of the terms (-1)^k G(k). edge 3 holds
  // S within each group of sixteen symbols, and edge 4 adds the sums of the groups before it.
  always_comb begin
    for (int i = 0; i < LANE_SYMS; i++) begin
      term[i] = i % 2 == 1 ? 2'd0 - coded[i] : coded[i];
    end
    prefix = term;
    for (int stage = 0; stage < $clog2(GROUP); stage++) begin
      for (int i = 0; i < LANE_SYMS; i++) begin
        if (i[stage]) begin
          prefix[i] = prefix[i] + prefix[((i >> stage) << stage) - 1];
        end
      end
    end
  end

  // edge 3
  always_ff @(posedge core_clk) begin
    prefix_word <= precode_on ? prefix : term;
  end

  // without precoding the offsets are zero and the sign is undone, which keeps precode_on off the
  // wide select at edge 4 and out of next_sym0.
  logic [GROUPS-1:0][1:0]    total;
  logic [1:0]                carry;
  logic [1:0]                first_pair;
  logic [1:0]                second_pair;
  logic [GROUPS-1:0][1:0]    offset;
  logic [LANE_SYMS-1:0][1:0] sum;
  logic [LANE_BITS-1:0]      lane_next;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    assign total[g] = precode_on ? prefix_word[GROUP*g+GROUP-1] : 2'd0;
  end

  // carry from the last symbol of the previous word, 0 after an idle word
  assign carry = precode_on ? 2'd0 - lane_word[LANE_BITS-1 -: 2] : 2'd0;
  assign first_pair = total[0] + total[1];
  assign second_pair = total[2] + total[3];

  assign offset[0] = carry;
  assign offset[1] = carry + total[0];
  assign offset[2] = carry + first_pair;
  assign offset[3] = offset[2] + total[2];
  assign offset[4] = offset[2] + second_pair;
  assign offset[5] = offset[2] + (second_pair + total[4]);

  for (genvar i = 0; i < LANE_SYMS; i++) begin : precode
    assign sum[i] = prefix_word[i] + offset[i/GROUP];
    assign lane_next[2*i +: 2] = !valid[3] ? 2'd0 : i % 2 == 1 ? 2'd0 - sum[i] : sum[i];
  end

  assign next_sym0 = lane_next[1:0];

  // edge 4
  always_ff @(posedge core_clk) begin
    lane_word <= lane_next;
  end

endmodule
