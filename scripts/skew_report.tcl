set window 45.0
set high_range {45.0 55.0}
set pair_limit 60.0
set period [get_property [get_clocks core_clk] period]

# Each bus is timed against its clock pin with no margin, so that the slacks give the earliest
# and latest data change themselves. The timer still credits the clock path that they share.
for {set bus 0} {$bus < 8} {incr bus} {
    set_output_delay -clock fwd_clk$bus -max 0 [get_ports dac${bus}_data[*]]
    set_output_delay -clock fwd_clk$bus -min 0 [get_ports dac${bus}_data[*]]
}

# data against fwd_clk
set report [open $out/skew_$corner.txt w]
puts $report "corner $corner, window +/-[format %.0f $window] ps, high time [join $high_range { to }]% of [format %.1f $period] ps"
puts $report ""
puts $report [format "%-10s %12s %12s %13s %13s  %s" bus earliest_ps latest_ps high_most_pct high_least_pct result]
for {set bus 0} {$bus < 8} {incr bus} {
    set earliest 1e9
    set latest -1e9
    foreach port [get_ports dac${bus}_data[*]] {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
            lappend failures "skew_report: [get_full_name $port] is not timed against fwd_clk$bus"
            continue
        }
        set latest [expr {max($latest, -$setup)}]
        set earliest [expr {min($earliest, $hold)}]
    }

    # high time, each edge taken with the same derate
    set clock [get_ports fwd_clk$bus]
    set high_late [expr {[get_property $clock arrival_max_fall] - [get_property $clock arrival_max_rise]}]
    set high_early [expr {[get_property $clock arrival_min_fall] - [get_property $clock arrival_min_rise]}]
    set high_low [expr {100.0 * min($high_late, $high_early) / $period}]
    set high_high [expr {100.0 * max($high_late, $high_early) / $period}]

    set misses {}
    if {$earliest < -$window || $latest > $window} {
        lappend misses window
    }
    if {$high_low < [lindex $high_range 0] || $high_high > [lindex $high_range 1]} {
        lappend misses "high time"
    }
    set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]
    puts $report [format "dac%d_data %12.1f %12.1f %13.2f %13.2f  %s" $bus $earliest $latest $high_high $high_low $result]
    if {[llength $misses]} {
        lappend failures "skew_report: dac${bus}_data [join $misses {, }] at $corner"
    }
}

# lane pairs
# The clock path of each port is traced back to core_clk through the clock pins of its cells and
# across the partition's boundary.
# The two paths of a lane are compared past their last common pin, with the 5% derates only there.
proc clock_path {port} {
    set path {}
    set net [get_nets -of_objects [get_ports $port]]
    while {1} {
        set driver ""
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            # A net that enters a partition is named after the partition's port: continue on the
            # net that drives that hierarchical pin, so that the trace reaches the top's tree.
            set boundary [get_pins -quiet [get_full_name $net]]
            if {$boundary ne "" && [get_property $boundary is_hierarchical]} {
                set net [get_nets -of_objects $boundary]
                continue
            }
            break
        }
        set path [linsert $path 0 [get_full_name $driver]]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] > 1} {
            set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock == 1"]
        }
        if {[llength $inputs] != 1} {
            error "clock path of $port: [get_full_name $driver] has [llength $inputs] clock inputs"
        }
        set net [get_nets -of_objects $inputs]
    }
    return $path
}

puts $report ""
puts $report [format "%-20s %-40s %9s  %s" pair "last common pin" match_ps result]
for {set lane 0} {$lane < 4} {incr lane} {
    set even fwd_clk[expr {2 * $lane}]
    set odd fwd_clk[expr {2 * $lane + 1}]
    if {[catch {list [clock_path $even] [clock_path $odd]} paths]} {
        lappend failures "skew_report: lane $lane: $paths"
        continue
    }
    lassign $paths even_path odd_path
    set common ""
    foreach a $even_path b $odd_path {
        if {$a ne $b} {
            break
        }
        set common $a
    }
    set common_early 0.0
    set common_late 0.0
    if {$common ne ""} {
        set common_early [get_property [get_pins $common] arrival_min_rise]
        set common_late [get_property [get_pins $common] arrival_max_rise]
    }
    set even_early [expr {[get_property [get_ports $even] arrival_min_rise] - $common_early}]
    set even_late [expr {[get_property [get_ports $even] arrival_max_rise] - $common_late}]
    set odd_early [expr {[get_property [get_ports $odd] arrival_min_rise] - $common_early}]
    set odd_late [expr {[get_property [get_ports $odd] arrival_max_rise] - $common_late}]
    set match [expr {max($even_late - $odd_early, $odd_late - $even_early)}]
    set result [expr {$match > $pair_limit ? "FAIL" : "pass"}]
    puts $report [format "%-20s %-40s %9.1f  %s" "$even $odd" [expr {$common eq "" ? "core_clk" : $common}] $match $result]
    if {$match > $pair_limit} {
        lappend failures [format "skew_report: %s and %s %.1f ps apart at %s" $even $odd $match $corner]
    }
}
close $report
puts "skew_report $corner: $out/skew_$corner.txt"
