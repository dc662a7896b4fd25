source /opt/signoff/sdc.tcl

# Times in ps, loads in fF. Sign-off names the mode; the flow times func with scan_en left
# free, so that the scan paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core_clk's func period in ps, one variable for each configuration (903 for releases 1.0 and
# 1.1, 853 for the 112.5 GBd grade): sign-off sets it with each mode, the flow in its settings.
if {[info exists ::CORE_PERIOD_PS]} {
    set func_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    error "CORE_PERIOD_PS, core_clk's func period in ps, is not set"
}
# The crossing and reset bounds are one func period of core_clk, rounded down to 10 ps
# (900 ps at 903, 850 ps at 853), in both modes.
set crossing_bound [expr {10 * int($func_period / 10)}]
# The register port's bound from reg_clk to core_clk, in ps, one variable for each configuration
# whose front end is mended (450 for release 3.0, 420 for the grade's error insertion top): half
# a func period rounded down to 10 ps. Releases 1.0, 1.1 and 2.0 keep release 1.1's front end and
# its bound of one period, and leave the variable unset.
if {[info exists ::REG_PORT_BOUND_PS]} {
    set reg_port_bound $::REG_PORT_BOUND_PS
} elseif {[info exists ::env(REG_PORT_BOUND_PS)]} {
    set reg_port_bound $::env(REG_PORT_BOUND_PS)
} else {
    set reg_port_bound $crossing_bound
}

# core_clk
set core_period [expr {$shift ? 10000 : $func_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# forwarded clocks
# The sub-DAC sees the jitter of core_clk on clock and data alike. Each forwarded clock carries
# only 1 ps, because sign-off takes an uncertainty of 0 as one that was never set.
for {set half 0} {$half < 8} {incr half} {
    create_generated_clock -name fwd_clk$half -source [get_ports core_clk] -divide_by 1 \
        [get_ports fwd_clk$half]
}
set_clock_uncertainty 1 [get_clocks fwd_clk*]

# cap_clk
create_clock -name cap_clk -period [expr {$shift ? 10000 : 4000}] [get_ports cap_clk]
set_clock_uncertainty -setup 27 [get_clocks cap_clk]
set_clock_uncertainty -hold 8 [get_clocks cap_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# The partition views already hold 5% in their arcs. A second 5% on the 340 ps clock
# to output arc would use up most of the 45 ps window of the forwarded bus.
set_timing_derate -cell_delay -early 1.0 [get_cells u_half*]
set_timing_derate -cell_delay -late 1.0 [get_cells u_half*]

# scan enable
if {$mode ne "flow"} {
    # scan_en selects the mode: 0 in func, 1 in shift.
    set_case_analysis $shift [get_ports scan_en]
}

# loads and drivers
set bus_ports [get_ports {dac*_data[*] fwd_clk*}]
set_load 4 $bus_ports
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set reg_clock [at_mean_arrival reg_clk]
set_input_delay {*}$reg_clock -max 4000 $reg_inputs
set_input_delay {*}$reg_clock -min 0 $reg_inputs
set_output_delay {*}$reg_clock -max 4500 $reg_outputs
set_output_delay {*}$reg_clock -min 0 $reg_outputs

# capture port
set cap_inputs [get_ports {cap_valid cap_data[*]}]
set cap_clock [at_mean_arrival cap_clk]
set_input_delay {*}$cap_clock -max [expr {$shift ? 4000 : 2000}] $cap_inputs
# The flow takes the earlier of the two modes' minimum, so that its hold repair covers shift too.
set_input_delay {*}$cap_clock -min [expr {$mode eq "func" ? 400 : 0}] $cap_inputs

# scan ports
# Chains 0 to 3 run on core_clk, chain 4 on cap_clk and chain 5 on reg_clk.
set core_clock [at_mean_arrival core_clk]
set scan_budget [expr {$shift ? 4000 : $core_period / 2.0}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$cap_clock -max [expr {$shift ? 4000 : 2000}] [get_ports {scan_in[4]}]
set_input_delay {*}$cap_clock -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$cap_clock -max [expr {$shift ? 4000 : 2000}] [get_ports {scan_out[4]}]
set_output_delay {*}$cap_clock -min 0 [get_ports {scan_out[4]}]
set_input_delay {*}$reg_clock -max 5000 [get_ports {scan_in[5]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$reg_clock -max 5000 [get_ports {scan_out[5]}]
set_output_delay {*}$reg_clock -min 0 [get_ports {scan_out[5]}]

# scan_en changes only between shift and capture. Where the flow times it at the core period,
# it gets the whole cycle to reach every scan flop and all eight partitions.
set scan_en_budget [expr {$mode eq "flow" ? 0 : $scan_budget}]
set_input_delay {*}$core_clock -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# forwarded bus
for {set half 0} {$half < 8} {incr half} {
    set bus [get_ports dac${half}_data[*]]
    if {$shift} {
        set_output_delay {*}$core_clock -max 4000 $bus
        set_output_delay {*}$core_clock -min 0 $bus
        continue
    }
    set_output_delay -clock fwd_clk$half -max -45 $bus
    set_output_delay -clock fwd_clk$half -min 45 $bus
    # Every bit must change within 45 ps of the rising edge of its own forwarded clock
    # at the pins, so setup and hold are both checked against that same edge.
    set_multicycle_path 0 -setup -to $bus
    set_multicycle_path -1 -hold -to $bus
}

# asynchronous resets
# Each reset enters a synchronizer with asynchronous assertion, so only the arrival
# at its first stage is bounded and hold does not apply.
foreach port {core_rst_n cap_rst_n reg_rst_n} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# register port crossing
# The request and acknowledge levels pass two-flop synchronizers. The held direction, address
# and data are loaded on R0, the reg_clk edge that raises the request level, and the core
# copies them on every core_clk edge while its synchronized request is low, last on C2, which
# comes at least one func period after the request level reaches the synchronizer. With the
# mended front end the bound is half a period, so that the held bits settle before C2 with the
# other half left for the reg_clk skew between the held and request registers, the core_clk
# skew between the synchronizer and the copying registers, and setup. The read data is loaded
# on C3 with the acknowledge level and copied on reg_clk, last on the edge that raises reg_ack,
# at least one reg_clk period after the level reaches its synchronizer: one func period bounds
# it.
set_max_delay $reg_port_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# capture crossing
# arm, done and the capture side's reset state are levels through two-flop synchronizers.
# The capture memory is read on core_clk only while done is seen high, long after its
# last write on cap_clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cap_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cap_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cap_clk]
