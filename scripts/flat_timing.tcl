set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT_DIR)
file mkdir $out/liberty_${mode}_$corner
set failures {}

# libraries
foreach lef $::env(LEFS) {
    read_lef $lef
}

# The clock gate's falling arc is conditioned on the gate being open, which hides its rising
# clock edge while scan_en holds it open. Read a copy of the library without that condition.
foreach lib $::env(LIBS) {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set lib $out/liberty_${mode}_$corner/[file tail $lib]
        set stream [open $lib w]
        puts -nonewline $stream $text
        close $stream
    }
    read_liberty $lib
}

# netlists
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(HALF_NETLIST)
link_design -hier txffe

# parasitics
read_spef $::env(TOP_SPEF)
for {set half 0} {$half < 8} {incr half} {
    read_spef -path u_half$half $::env(HALF_SPEF)
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# The top's constraints take the derate off the partitions, whose views carry it. Here the
# partitions are timed by their own cells, so they get the same 5% as the rest.
set_timing_derate -cell_delay -early 0.95 [get_cells u_half*]
set_timing_derate -cell_delay -late 1.05 [get_cells u_half*]

# unannotated nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded_unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports $name]
    }
    set net [get_nets -of_objects $driver]
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
        incr loaded_unannotated
    }
}
puts "unannotated drivers with loads: $loaded_unannotated"

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set report $out/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 >> $report

# optional: every endpoint that misses, one line each, for the measuring and closure records
if {[info exists ::env(ENDPOINTS)]} {
    report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -format end \
        > $out/endpoints_setup_${mode}_$corner.txt
    report_checks -path_delay min -slack_max 0 -group_path_count 1000000 -format end \
        > $out/endpoints_hold_${mode}_$corner.txt
}

puts [format "flat %-5s %-2s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
    lappend failures [format "flat_timing: setup %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    lappend failures [format "flat_timing: hold %.1f ps" $hold_wns]
}
if {$loaded_unannotated} {
    lappend failures "flat_timing: $loaded_unannotated loaded nets have no parasitics"
}

set result [open $out/timing_${mode}_$corner.txt w]
puts $result "setup_wns_ps $setup_wns"
puts $result "setup_tns_ps $setup_tns"
puts $result "hold_wns_ps $hold_wns"
puts $result "hold_tns_ps $hold_tns"
close $result

# clock tree and forwarded buses, in the same session
if {$mode eq "func"} {
    source [file dirname [info script]]/clock_tree.tcl
    source [file dirname [info script]]/skew_report.tcl
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "flat session $mode $corner: PASS"
