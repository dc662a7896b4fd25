set insertion_limit 595.0
set skew_limit 100.0

# core_clk sinks
# A sink's latency is taken midway between its early and late arrival, as sign-off takes it.
# Clock gates and macros are no sinks of the tree, except the SRAMs' clock pins where
# CLOCK_TREE_SRAMS is 1 (release 3.0, whose SRAM gates the tree balances at the pins). Those
# count in the skew, in a group of their own.
set latencies {}
set count_srams [expr {[info exists ::env(CLOCK_TREE_SRAMS)] && $::env(CLOCK_TREE_SRAMS) eq "1"}]
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set group top
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        if {!$count_srams || ![string match fake* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set group sram
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend failures "clock_tree: [get_full_name $pin] has no clock arrival"
        continue
    }
    set name [get_full_name $pin]
    regexp {^(u_half\d+)/} $name -> group
    dict lappend latencies $group [list [expr {($early + $late) / 2.0}] $name]
}
if {[dict size $latencies] != 9 + $count_srams} {
    lappend failures "clock_tree: core_clk reaches registers in [lsort [dict keys $latencies]], not in the top and all eight partitions"
}

# insertion and skew
set report [open $out/clock_tree_$corner.txt w]
puts $report [format "%-8s %7s %7s %9s %9s %9s" group sinks spares min_ps mean_ps max_ps]
set all {}
set worst_insertion 0.0
set worst_sink none
dict for {group sinks} $latencies {
    set sorted [lsort -real -index 0 $sinks]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set sum 0.0
    set spares 0
    foreach sink $sinks {
        set sum [expr {$sum + [lindex $sink 0]}]
        if {[string match *spare_* [lindex $sink 1]]} {
            incr spares
        }
    }
    puts $report [format "%-8s %7d %7d %9.1f %9.1f %9.1f" $group [llength $sinks] $spares $low [expr {$sum / [llength $sinks]}] $high]
    if {$group ni {top sram} && $high > $worst_insertion} {
        set worst_insertion $high
        set worst_sink [lindex $sorted end 1]
    }
    lappend all [lindex $sorted 0] [lindex $sorted end]
}
set all [lsort -real -index 0 $all]
if {![llength $all]} {
    lappend all {0.0 none}
}
set skew [expr {[lindex $all end 0] - [lindex $all 0 0]}]
puts $report [format "insertion %.1f ps at %s (at most %.0f)" $worst_insertion $worst_sink $insertion_limit]
puts $report [format "skew %.1f ps, %s to %s (at most %.0f)" $skew [lindex $all 0 1] [lindex $all end 1] $skew_limit]
close $report
puts [format "clock_tree %s: insertion %.1f ps, skew %.1f ps" $corner $worst_insertion $skew]

if {$worst_insertion > $insertion_limit} {
    lappend failures [format "clock_tree: insertion %.1f ps at %s" $worst_insertion $worst_sink]
}
if {$skew > $skew_limit} {
    lappend failures [format "clock_tree: skew %.1f ps" $skew]
}
