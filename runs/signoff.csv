name,figure,value
ffe_half,bench_latency_cycles,8
ffe_half,bench_latency_spread_cycles,0
ffe_half,bench_symbols_per_cycle,96
ffe_half,cell_area_um2,3620.87
ffe_half,core_area_um2,6203.83
ffe_half,die_area_um2,6595.4
ffe_half,excepted_endpoints,768
ffe_half,exceptions,3
ffe_half,hold_slack_ns,0.009306
ffe_half,multicycles,-1
ffe_half,period_ns,0.903
ffe_half,power_mw,8.51164
ffe_half,setup_slack_ns,0.006272
ffe_half,synth_cells,20326
ffe_half,timed_endpoints,11148
ffe_half,wire_length_um,230355
ffe_half_g112,bench_latency_cycles,8
ffe_half_g112,bench_latency_spread_cycles,0
ffe_half_g112,bench_symbols_per_cycle,96
ffe_half_g112,cell_area_um2,3623.26
ffe_half_g112,core_area_um2,6203.83
ffe_half_g112,die_area_um2,6595.4
ffe_half_g112,excepted_endpoints,768
ffe_half_g112,exceptions,3
ffe_half_g112,hold_slack_ns,0.008272
ffe_half_g112,multicycles,-1
ffe_half_g112,period_ns,0.853
ffe_half_g112,power_mw,8.92453
ffe_half_g112,setup_slack_ns,0.006253
ffe_half_g112,synth_cells,20326
ffe_half_g112,timed_endpoints,11148
ffe_half_g112,wire_length_um,258625
ffe_half_lp,bench_latency_cycles,8
ffe_half_lp,bench_latency_spread_cycles,0
ffe_half_lp,bench_symbols_per_cycle,96
ffe_half_lp,cell_area_um2,3692.66
ffe_half_lp,core_area_um2,6203.83
ffe_half_lp,die_area_um2,6595.4
ffe_half_lp,excepted_endpoints,768
ffe_half_lp,exceptions,3
ffe_half_lp,hold_slack_ns,0.009845
ffe_half_lp,multicycles,-1
ffe_half_lp,period_ns,0.903
ffe_half_lp,power_mw,8.6588
ffe_half_lp,setup_slack_ns,0.009245
ffe_half_lp,synth_cells,20326
ffe_half_lp,timed_endpoints,11148
ffe_half_lp,wire_length_um,241033
txffe,bench_latency_cycles,8
txffe,bench_latency_spread_cycles,0
txffe,bench_symbols_per_cycle,96
txffe,cell_area_um2,5231.23
txffe,core_area_um2,69878.1
txffe,die_area_um2,130114
txffe,excepted_endpoints,6508
txffe,exceptions,13
txffe,hold_slack_ns,0.007607
txffe,max_delays_ns,0.9
txffe,multicycles,-1
txffe,period_ns,0.903
txffe,power_mw,171.002
txffe,setup_slack_ns,0.014017
txffe,synth_cells,29604
txffe,timed_endpoints,34064
txffe,wire_length_um,487852
txffe_eco,bench_latency_cycles,8
txffe_eco,bench_latency_spread_cycles,0
txffe_eco,bench_symbols_per_cycle,96
txffe_eco,cell_area_um2,5231.32
txffe_eco,core_area_um2,69878.1
txffe_eco,die_area_um2,130114
txffe_eco,excepted_endpoints,6508
txffe_eco,exceptions,13
txffe_eco,hold_slack_ns,0.007607
txffe_eco,max_delays_ns,0.9
txffe_eco,multicycles,-1
txffe_eco,period_ns,0.903
txffe_eco,power_mw,171.002
txffe_eco,setup_slack_ns,0.014017
txffe_eco,synth_cells,29637
txffe_eco,timed_endpoints,34064
txffe_eco,wire_length_um,487855
txffe_g112,bench_latency_cycles,8
txffe_g112,bench_latency_spread_cycles,0
txffe_g112,bench_symbols_per_cycle,96
txffe_g112,cell_area_um2,5317.65
txffe_g112,core_area_um2,69878.1
txffe_g112,die_area_um2,130114
txffe_g112,excepted_endpoints,6508
txffe_g112,exceptions,13
txffe_g112,hold_slack_ns,0.007783
txffe_g112,max_delays_ns,0.85
txffe_g112,multicycles,-1
txffe_g112,period_ns,0.853
txffe_g112,power_mw,180.302
txffe_g112,setup_slack_ns,0.013502
txffe_g112,synth_cells,29683
txffe_g112,timed_endpoints,34064
txffe_g112,wire_length_um,485286
txffe_g112_eco,bench_latency_cycles,8
txffe_g112_eco,bench_latency_spread_cycles,0
txffe_g112_eco,bench_symbols_per_cycle,96
txffe_g112_eco,cell_area_um2,5331.7
txffe_g112_eco,core_area_um2,69878.1
txffe_g112_eco,die_area_um2,130114
txffe_g112_eco,excepted_endpoints,6512
txffe_g112_eco,exceptions,13
txffe_g112_eco,hold_slack_ns,0.009438
txffe_g112_eco,max_delays_ns,1.27
txffe_g112_eco,multicycles,-1
txffe_g112_eco,period_ns,0.853
txffe_g112_eco,power_mw,180.36
txffe_g112_eco,setup_slack_ns,0.01352
txffe_g112_eco,synth_cells,29547
txffe_g112_eco,timed_endpoints,34088
txffe_g112_eco,wire_length_um,492917
txffe_lp,bench_latency_cycles,8
txffe_lp,bench_latency_spread_cycles,0
txffe_lp,bench_symbols_per_cycle,96
txffe_lp,cell_area_um2,5390.88
txffe_lp,core_area_um2,69878.1
txffe_lp,die_area_um2,130114
txffe_lp,excepted_endpoints,6512
txffe_lp,exceptions,13
txffe_lp,hold_slack_ns,0.006431
txffe_lp,max_delays_ns,1.35
txffe_lp,multicycles,-1
txffe_lp,period_ns,0.903
txffe_lp,power_mw,124.324
txffe_lp,setup_slack_ns,0.015811
txffe_lp,synth_cells,29357
txffe_lp,timed_endpoints,34184
txffe_lp,wire_length_um,500715
