package gate_census_pkg;

  // raised by the testbench while every memory and register group is idle
  bit quiet;
  int unsigned quiet_cycles;

  // edges of each gate's clock input and gated output in the quiet windows, by instance path
  int unsigned clock_edges[string];
  int unsigned gated_edges[string];

endpackage
