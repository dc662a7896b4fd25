set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}] {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# Registers keep their names, polarity and copies, because the equivalence and sign-off checks
# pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set boxes {}
foreach box [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}] {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A forwarded clock's latency is the delay of its own gate and inverters. Under ideal clocks the bus
# looks 150 ps late against it, and the whole clock was then built slower.
set_propagated_clock [all_clocks]

synthesize -stages $out/stages

# results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
write_netlist $out/synth.v
