package ffe_pkg;

  // filter size
  localparam int NUM_TAPS = 8;
  localparam int NUM_POST = NUM_TAPS - 3;
  localparam int TBL_W = 10;
  localparam int TBL_ENTRIES = 16 + 4 * (NUM_TAPS - 1);

  // framing
  localparam int NUM_SYM = 96;
  localparam int NUM_OUT = 48;
  localparam int HIST = 2 + NUM_POST;

  // An eight-tap sum in offset binary stays below 2**13.
  localparam int SUM_W = TBL_W + 3;
  localparam int OUT_OFFSET = 512 * NUM_TAPS - 128;

  // forwarded clock delay
  localparam int FWD_DELAY_PAIRS = 2;

endpackage
