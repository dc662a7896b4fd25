Skew report of release 1.0
==========================

The report below is the hand-off's skew report of the release run, made by
``make handoff`` on commit b29c5ad from a fresh clone with an empty build
folder. Both netlists were read into one session a corner, with the
hand-off's own parasitics of both levels (``read_spef -path`` for each
partition) and the committed constraints in mode ``func``, 5% derates
included. For every bus it gives the earliest and latest data change at the
pins against the rising edge of its own ``fwd_clkN``, the high time of
``fwd_clkN`` at both derates, and for each lane pair the difference in
arrival of the two forwarded clocks past their last common pin. The file
``txffe_skew.txt`` beside this one is that report as written, and
``txffe_pins.csv`` is the pin order of the same run. Both are generated files
and name their generator in their first line.

=================================== =================== ===================
figure                              SS                  FF
=================================== =================== ===================
bus window, all eight buses (ps)    -25.8 to +38.9      -11.5 to +26.0
limit (ps)                          -45 to +45          -45 to +45
``fwd_clk`` high time               50.70 to 50.79%     50.78 to 51.08%
worst lane pair match (ps)          49.5                27.6
limit (ps)                          60                  60
``core_clk`` insertion, skew (ps)   306.9, 48.2         189.3, 35.3
=================================== =================== ===================

The testbench confirms equal latency on all eight partitions. In the
workload run of the same commit, each of the eight buses leaves its idle
value with its first sample 8 ``core_clk`` cycles after its lane's pattern
starts, a spread of 0 cycles against the limits of 11 and 0 (sign-off figures
``bench_latency_cycles`` and ``bench_latency_spread_cycles`` of both levels'
runs).

.. include:: txffe_skew.txt
   :literal:
