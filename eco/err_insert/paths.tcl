# the ECO's paths on the routed layout, at both corners
read_db $::env(ODB)
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# endpoints: the spare registers in service, ERROR's bit 5 and the inverted symbol's bits
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_*_sdfh_* $name]} {
        set net [[$inst findITerm D] getNet]
        if {![string match spare_*_tie_lo [$net getName]]} {
            lappend endpoints [$inst getName]/D
        }
    } elseif {[string first "u_cfg.error\[5\]" $name] == 0} {
        lappend endpoints [$inst getName]/D
    } else {
        foreach bit $::env(WORD_BITS) {
            if {[string match u_lane* $name] && [string first ".lane_word\[$bit\]" $name] > 0} {
                lappend endpoints [$inst getName]/D
            }
        }
    }
}
puts [format "%-40s %12s %12s %12s %12s" endpoint "setup SS" "hold SS" "setup FF" "hold FF"]
foreach name [lsort $endpoints] {
    set pin [get_pins $name]
    set slacks {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            lappend slacks [get_property [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0] slack]
        }
    }
    puts [format "%-40s %12.1f %12.1f %12.1f %12.1f" $name {*}$slacks]
}
puts "endpoints: [llength $endpoints]"
