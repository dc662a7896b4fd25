source $::env(FFE_HALF_DIR)/pre_cts.tcl

# clock tree in three builds
# The output registers' subtree is built first with release 1.x's buffers, because the bus window
# rests on it, and the trees behind the tables' gates next. The tree of core_clk is built last
# with smaller buffers, and balances the subtree and each gate by the latency behind them.
set output_clock ""
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match output_clock_root* [$inst getName]]} {
        set output_clock [[[$inst findITerm Y] getNet] getName]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [$clock getName] eq "core_clk"} {
            lappend gated [[[$inst findITerm GCLK] getNet] getName]
        }
    }
}
puts "output clock $output_clock, [llength $gated] gates"
log_cmd clock_tree_synthesis -clk_nets $output_clock {*}$::env(CTS_ARGS)
log_cmd clock_tree_synthesis -clk_nets $gated {*}$::env(CTS_MAIN_ARGS)
set ::env(CTS_ARGS) "-clk_nets core_clk $::env(CTS_MAIN_ARGS)"
