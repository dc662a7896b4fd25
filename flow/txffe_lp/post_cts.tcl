set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare flops keep their cells and places once the tree is built
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# SRAM gates on the register tree
# Each gate is fed from the net above the leaf buffer of its clock that is nearest to the SRAM's
# pin, and is sized for the pin's load and the SRAM view's slew range.
set leaves {}
dict for {name clock} $::register_clock {
    foreach iterm [[[[$block findInst $name] findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            dict set leaves [[$iterm getInst] getName] $clock
        }
    }
}
set master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
foreach entry $::sram_gates {
    lassign $entry gate clock
    set box [[$gate findITerm GCLK] getBBox]
    set best ""
    dict for {name leaf_clock} $leaves {
        if {$leaf_clock ne $clock} {
            continue
        }
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set feed [[[$block findInst $name] findITerm A] getNet]
        }
    }
    # One level further up the tree, the gate's own delay is taken out of the SRAM pin's latency.
    for {set level 1} {$level < $::env(SRAM_GATE_TAP_LEVEL)} {incr level} {
        set parent ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]] || [$parent isDoNotTouch]} {
            break
        }
        set feed [[$parent findITerm A] getNet]
    }
    [$gate findITerm CLK] connect $feed
    $gate swapMaster $master
    $gate setDoNotTouch 1
    puts "[$gate getName] from [$feed getName], [format %.1f [expr {$best / double($dbu)}]] um"
}

# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TXFFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

proc output_paths {} {
    return {}
}
source $::env(FLOW_COMMON)/recover_power.tcl
