set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own beside it, fed from the net above the nearest leaf buffer of
# its clock, so that the SRAM is clocked with its registers and adds no long stub to a leaf.
set leaves {}
dict for {name clock} $::register_clock {
    foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves [[$iterm getInst] getName] $clock
        }
    }
}
foreach entry $::sram_clock_pins {
    lassign $entry iterm clock
    set box [$iterm getBBox]
    set best ""
    dict for {name leaf_clock} $leaves {
        if {$leaf_clock ne $clock} {
            continue
        }
        set leaf [$block findInst $name]
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set feed [[$leaf findITerm A] getNet]
        }
    }
    $iterm connect $feed
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $::env(SRAM_CLOCK_BUFFER_CELL) \
        -location $location -buffer_name sram_clock -net_name sram_clock]
    puts "$pin from [$feed getName] through [$buffer getName]"
}

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TXFFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
