package gate_census_pkg;

  // raised by the testbench while every memory and register group is idle
  bit quiet;
  // raised at the first quiet window and held: edges outside the windows count from then on
  bit armed;
  int unsigned quiet_cycles;

  // edges of each gate's clock input and gated output in the quiet windows, by instance path
  int unsigned clock_edges[string];
  int unsigned gated_edges[string];
  // edges of each gate's gated output outside the quiet windows, once armed
  int unsigned active_edges[string];

endpackage
