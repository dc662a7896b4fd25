package lane_pkg;

  // lane word
  localparam int LANE_SYMS = 96;
  localparam int LANE_BITS = 2 * LANE_SYMS;
  localparam int PAT_PARTS = 3;

  // sources
  localparam logic [2:0] SRC_PRBS7 = 3'd0;
  localparam logic [2:0] SRC_PRBS9 = 3'd1;
  localparam logic [2:0] SRC_PRBS13 = 3'd2;
  localparam logic [2:0] SRC_PRBS15 = 3'd3;
  localparam logic [2:0] SRC_PRBS23 = 3'd4;
  localparam logic [2:0] SRC_PRBS31 = 3'd5;
  localparam logic [2:0] SRC_USER = 3'd6;
  localparam logic [2:0] SRC_CONST = 3'd7;

  // longest generator state
  localparam int PRBS_STATE = 31;

  // lane configuration fields
  typedef struct packed {
    logic [1:0] level;
    logic [7:0] last_row;
    logic       reserved_7;
    logic       precode;
    logic       gray;
    logic       q;
    logic       reserved_3;
    logic [2:0] source;
  } lane_cfg_t;

  function automatic int prbs_degree(logic [2:0] source);
    case (source)
      SRC_PRBS7:  return 7;
      SRC_PRBS9:  return 9;
      SRC_PRBS13: return 13;
      SRC_PRBS15: return 15;
      SRC_PRBS23: return 23;
      default:    return 31;
    endcase
  endfunction

  // second tap of the trinomials
  function automatic int prbs_tap(logic [2:0] source);
    case (source)
      SRC_PRBS7:  return 6;
      SRC_PRBS9:  return 5;
      SRC_PRBS15: return 14;
      SRC_PRBS23: return 18;
      default:    return 28;
    endcase
  endfunction

  // a trinomial sequence also obeys s(n) = s(n - 2^k d) xor s(n - 2^k t). bit m of the extended
  // sequence (state bits first) takes the largest 2^k that still reaches inside it, so every bit is
  // one xor and the deepest chain is seven.
  function automatic int prbs_stride(int m, int degree);
    int stride;
    stride = 1;
    while (degree * stride * 2 <= m) begin
      stride = stride * 2;
    end
    return stride;
  endfunction

  // stride of each new bit of a trinomial source
  function automatic logic [LANE_BITS-1:0][7:0] prbs_strides(int degree);
    logic [LANE_BITS-1:0][7:0] stride;
    for (int j = 0; j < LANE_BITS; j++) begin
      stride[j] = 8'(prbs_stride(degree + j, degree));
    end
    return stride;
  endfunction

  // one word of a trinomial source, each bit one XOR of older bits
  function automatic logic [LANE_BITS-1:0] prbs_block(
    logic [PRBS_STATE-1:0]      state,
    int                        degree,
    int                        tap,
    logic [LANE_BITS-1:0][7:0] strides
  );
    logic [PRBS_STATE+LANE_BITS-1:0] series;
    series = '0;
    series[PRBS_STATE-1:0] = state << (PRBS_STATE - degree);
    for (int j = 0; j < LANE_BITS; j++) begin
      series[PRBS_STATE+j] = series[PRBS_STATE+j-degree*int'(strides[j])] ^ series[PRBS_STATE+j-tap*int'(strides[j])];
    end
    return series[PRBS_STATE +: LANE_BITS];
  endfunction

  // every bit of the extended sequence (state bits first) as a mask over the state bits
  function automatic logic [PRBS_STATE+LANE_BITS-1:0][PRBS_STATE-1:0] prbs_basis(logic [2:0] source);
    logic [PRBS_STATE+LANE_BITS-1:0][PRBS_STATE-1:0] basis;
    int degree;
    degree = prbs_degree(source);
    basis = '0;
    for (int i = 0; i < degree; i++) begin
      basis[i] = PRBS_STATE'(1) << i;
    end
    for (int n = degree; n < degree + LANE_BITS; n++) begin
      if (source == SRC_PRBS13) begin
        basis[n] = basis[n-13] ^ basis[n-12] ^ basis[n-2] ^ basis[n-1];
      end else begin
        basis[n] = basis[n-degree] ^ basis[n-prbs_tap(source)];
      end
    end
    return basis;
  endfunction

  // prbs13 has four taps, so its bits are taken straight from the 13 state bits
  function automatic logic [LANE_BITS-1:0][12:0] prbs13_masks();
    logic [PRBS_STATE+LANE_BITS-1:0][PRBS_STATE-1:0] basis;
    logic [LANE_BITS-1:0][12:0]                     masks;
    basis = prbs_basis(SRC_PRBS13);
    for (int j = 0; j < LANE_BITS; j++) begin
      masks[j] = basis[13+j][12:0];
    end
    return masks;
  endfunction

  // state after a whole word of bits, each state bit taken straight from the old state
  function automatic logic [PRBS_STATE-1:0][PRBS_STATE-1:0] prbs_step(logic [2:0] source, int bits);
    logic [PRBS_STATE+LANE_BITS-1:0][PRBS_STATE-1:0] basis;
    logic [PRBS_STATE-1:0][PRBS_STATE-1:0]           masks;
    basis = prbs_basis(source);
    masks = '0;
    for (int m = 0; m < prbs_degree(source); m++) begin
      masks[m] = basis[bits+m];
    end
    return masks;
  endfunction

  // seed, all ones when zero
  function automatic logic [PRBS_STATE-1:0] prbs_seed(logic [30:0] seed, int degree);
    logic [31:0] ones;
    logic [31:0] low;
    ones = (32'd1 << degree) - 32'd1;
    low = {1'b0, seed} & ones;
    if (low == 32'd0) begin
      low = ones;
    end
    return PRBS_STATE'(low);
  endfunction

endpackage
