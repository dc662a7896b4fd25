package txffe_tb_pkg;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int WORD_SYMBOLS = 96;
  localparam int ENTRIES = 44;
  localparam int CAPTURE_SAMPLES = 1024;
  localparam int CASE_WORDS = 6;
  localparam int FIR_WORDS = 5;

  localparam logic [13:0] A_ID = 14'h0000;
  localparam logic [13:0] A_CONFIG = 14'h0001;
  localparam logic [13:0] A_CONTROL = 14'h0002;
  localparam logic [13:0] A_STATUS = 14'h0003;
  localparam logic [13:0] A_ERROR = 14'h0004;
  localparam logic [13:0] A_TBL_CTRL = 14'h0005;
  localparam logic [13:0] A_CAP_CTRL = 14'h0006;
  localparam logic [13:0] A_ADAPT_CTRL = 14'h0007;
  localparam logic [13:0] A_PASS_COUNT = 14'h0008;
  localparam logic [13:0] A_LANE_CFG = 14'h0010;
  localparam logic [13:0] A_LANE_SEED = 14'h0011;
  localparam logic [13:0] A_TAP = 14'h0400;
  localparam logic [13:0] A_CAPTURE = 14'h0800;
  localparam logic [13:0] A_PATTERN = 14'h2000;

  localparam int E_PATTERN_RUNNING = 0;
  localparam int E_TAP_REFUSED = 1;
  localparam int E_COMMIT_REFUSED = 2;
  localparam int E_CAPTURE_NOT_DONE = 3;
  localparam int E_START_REFUSED = 4;
  localparam int E_UNMAPPED = 5;
  localparam int E_PASS_ABORTED = 6;

  typedef int table_t[ENTRIES];

  typedef struct {
    logic [17:0] cfg;
    logic [30:0] history;
    logic [7:0] row;
    logic [1:0] last;
  } lane_state_t;

  function automatic int prbs_degree(input logic [2:0] code);
    case (code)
      3'd0: return 7;
      3'd1: return 9;
      3'd2: return 13;
      3'd3: return 15;
      3'd4: return 23;
      default: return 31;
    endcase
  endfunction

  // history bit i holds s(n - degree + i)
  function automatic logic [30:0] prbs_seed(input logic [2:0] code, input logic [30:0] seed);
    logic [30:0] mask;
    mask = 31'h7FFFFFFF >> (31 - prbs_degree(code));
    if ((seed & mask) == 0)
      return mask;
    return seed & mask;
  endfunction

  function automatic logic prbs_step(input logic [2:0] code, inout logic [30:0] history);
    logic b;
    case (code)
      3'd0: b = history[0] ^ history[1];
      3'd1: b = history[0] ^ history[4];
      3'd2: b = history[0] ^ history[1] ^ history[11] ^ history[12];
      3'd3: b = history[0] ^ history[1];
      3'd4: b = history[0] ^ history[5];
      default: b = history[0] ^ history[3];
    endcase
    history = history >> 1;
    history[prbs_degree(code) - 1] = b;
    return b;
  endfunction

  function automatic logic [1:0] gray(input logic [1:0] s);
    return {s[1], s[1] ^ s[0]};
  endfunction

  function automatic logic [1:0] word_symbol(input logic [191:0] word, input int i);
    return word[2 * i +: 2];
  endfunction

  function automatic logic [31:0] lane_cfg(input int source, input bit q, input bit gray_on, input bit precode,
                                           input int rows, input int level);
    return {14'b0, 2'(level), 8'(rows - 1), 1'b0, precode, gray_on, q, 1'b0, 3'(source)};
  endfunction

  function automatic lane_state_t lane_start(input logic [31:0] cfg, input logic [30:0] seed);
    lane_state_t state;
    state.cfg = cfg[17:0];
    state.history = prbs_seed(cfg[2:0], seed);
    state.row = 0;
    state.last = 0;
    return state;
  endfunction

  // row is the pattern row that state.row names

  function automatic int signed_field(input logic [31:0] value, input int bits);
    logic [31:0] v;
    v = value << (32 - bits);
    return $signed(v) >>> (32 - bits);
  endfunction

  function automatic int saturate(input int value, input int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int table_address(input int tap, input int s);
    return 16 + 4 * (tap < 2 ? tap : tap - 1) + s;
  endfunction

  // negative indices reach into the previous word, and 96 is the next word's first symbol
  function automatic logic [1:0] stream_symbol(input logic [191:0] previous, input logic [191:0] current,
                                               input logic [191:0] next, input int i);
    if (i < 0)
      return word_symbol(previous, WORD_SYMBOLS + i);
    if (i < WORD_SYMBOLS)
      return word_symbol(current, i);
    return word_symbol(next, i - WORD_SYMBOLS);
  endfunction



  function automatic logic [27:0] adapt_word(input logic [27:0] word, input logic [15:0] sample, input int step);
    int error;
    int weight;
    error = signed_field(32'(sample), 16) - signed_field(32'(word >> 10), 16);
    weight = signed_field(32'(word), 10);
    if (error > 0)
      weight = saturate(weight - step, 10);
    else if (error < 0)
      weight = saturate(weight + step, 10);
    return {word[27:10], weight[9:0]};
  endfunction

  // kept as methods so that the simulator calls them rather than copying them into every caller
  class reference;

    static function automatic logic [383:0] partition_samples(input table_t entries, input int num_taps,
                                                       input logic [191:0] previous, input logic [191:0] current,
                                                       input logic [191:0] next, input bit odd);
      logic [383:0] samples;
      logic [1:0] window[-5:2];
      int n;
      int y;
      for (int j = 0; j < 48; j++) begin
        n = 2 * j - 2 + (odd ? 1 : 0);
        for (int k = -5; k <= 2; k++)
          window[k] = stream_symbol(previous, current, next, n + k);
        y = entries[4 * window[-1] + window[0]];
        y += entries[table_address(0, window[2])];
        y += entries[table_address(1, window[1])];
        for (int tap = 3; tap < num_taps; tap++)
          y += entries[table_address(tap, window[2 - tap])];
        y = y + 128;
        if (y < 0)
          y = 0;
        if (y > 255)
          y = 255;
        samples[8 * j +: 8] = y[7:0];
      end
      return samples;
    endfunction

    static function automatic table_t build_tables(input logic [27:0] words[16]);
      table_t entries;
      int weight[8];
      int level[4];
      int main;
      for (int k = 0; k < 8; k++)
        weight[k] = signed_field(32'(words[k]), 10);
      for (int s = 0; s < 4; s++)
        level[s] = signed_field(32'(words[8 + s]), 10);
      for (int c = 0; c < 4; c++) begin
        main = (weight[2] * level[c]) >>> 9;
        for (int p = 0; p < 4; p++)
          entries[4 * p + c] = saturate(main + signed_field(32'(words[12 + c] >> (7 * p)), 7), 10);
      end
      for (int k = 0; k < 8; k++)
        if (k != 2)
          for (int s = 0; s < 4; s++)
            entries[table_address(k, s)] = saturate((weight[k] * level[s]) >>> 9, 10);
      return entries;
    endfunction

    static function automatic logic [191:0] lane_word(inout lane_state_t state, input logic [191:0] row);
      logic [191:0] word;
      logic [2:0] source;
      logic [1:0] s;
      logic b;
      source = state.cfg[2:0];
      for (int i = 0; i < WORD_SYMBOLS; i++) begin
        if (source < 3'd6 && state.cfg[4]) begin
          b = prbs_step(source, state.history);
          s = {b, prbs_step(source, state.history)};
          if (state.cfg[5])
            s = gray(s);
        end else if (source < 3'd6) begin
          s = prbs_step(source, state.history) ? 2'd3 : 2'd0;
        end else if (source == 3'd6) begin
          s = word_symbol(row, i);
          if (state.cfg[5])
            s = gray(s);
        end else begin
          s = state.cfg[17:16];
        end
        if (state.cfg[6]) begin
          state.last = s - state.last;
          s = state.last;
        end
        word[2 * i +: 2] = s;
      end
      if (source == 3'd6)
        state.row = (state.row == state.cfg[15:8]) ? 8'd0 : state.row + 8'd1;
      return word;
    endfunction
  endclass

endpackage
