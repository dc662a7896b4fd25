# mode
# Sign-off names func or shift. The flow times func with scan_en left free, so that the scan
# paths get hold repair. The timing views (views) leave scan_en free too, and time the bus.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# core_clk's func period in ps, one variable for each configuration (903 for releases 1.0 and
# 1.1, 853 for the 112.5 GBd grade): sign-off sets it with each mode, the flow in its settings.
if {[info exists ::CORE_PERIOD_PS]} {
    set func_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    error "CORE_PERIOD_PS, core_clk's func period in ps, is not set"
}
set period [expr {$mode eq "shift" ? 10000 : $func_period}]

# core_clk, in ps
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fwd_clk, forwarded on its own port
# The sub-DAC sees the jitter of core_clk on clock and data alike. fwd_clk carries only 1 ps,
# because sign-off takes an uncertainty of 0 as one that was never set.
create_generated_clock -name fwd_clk -source [get_ports core_clk] -divide_by 1 [get_ports fwd_clk]
set_clock_uncertainty 1 [get_clocks fwd_clk]

# scan enable
if {$mode in {func shift}} {
    # scan_en is held at 0 in func and at 1 in shift.
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# boundary, loads in fF
set inputs [get_ports {core_srst_n sym_in* tbl_we tbl_addr* tbl_wdata* tbl_commit scan_en scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {dac_data* fwd_clk}]
set_load 10 [get_ports scan_out*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core_clk ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

if {$mode eq "shift"} {
    set_input_delay {*}$core -max 4000 $inputs
    set_input_delay {*}$core -min 0 $inputs
    set_output_delay {*}$core -max 4000 [get_ports {dac_data* scan_out*}]
    set_output_delay {*}$core -min 0 [get_ports {dac_data* scan_out*}]
} else {
    set_input_delay {*}$core -max [expr {0.5 * $period}] $inputs
    set_input_delay {*}$core -min 0 $inputs
    set_output_delay {*}$core -max [expr {0.5 * $period}] [get_ports scan_out*]
    set_output_delay {*}$core -min 0 [get_ports scan_out*]

    # dac_data against fwd_clk, at the pins
    set_output_delay -clock fwd_clk -max -45 [get_ports dac_data*]
    set_output_delay -clock fwd_clk -min 45 [get_ports dac_data*]

    # The sub-DAC samples each bit against the fwd_clk edge that leaves on the same core_clk edge.
    set_multicycle_path 0 -setup -to [get_ports dac_data*]
    # Hold is checked on that same edge too, so the two checks form the +/-45 ps window.
    set_multicycle_path -1 -hold -to [get_ports dac_data*]

    if {$mode eq "flow"} {
        # The flow's own sessions leave the bus untimed. Before the tree the forwarded clock's gate
        # and inverters count as 0 ps, and after it the sessions hold both corners, whose latencies
        # the generated clock mixes. The flow fixes the cells of both paths, and sign-off's modes
        # time the bus.
        set_false_path -to [get_ports dac_data*]
    }
}
