source $::env(FFE_HALF_DIR)/output_paths.tcl

# output registers keep their cells from here on
foreach path [output_paths] {
    [lindex $path 0] setDoNotTouch 1
}

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(FFE_HALF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
