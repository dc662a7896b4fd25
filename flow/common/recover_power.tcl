# power recovery after the tree: cells with spare setup slack are sized down or moved to a higher
# threshold voltage. The bus path and the output registers' clock keep their masters, because the
# bus window rests on them, so they are held for the recovery and released after it.
proc held_for_recovery {} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [string match spare_* $name] || [string match output_clock* $name] || [string match u_fwd* $name]} {
            lappend held $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match dac* [$net getName]] && [$iterm isOutputSignal]} {
                lappend held $inst
                break
            }
        }
    }
    return $held
}

set held {}
foreach inst [held_for_recovery] {
    $inst setDoNotTouch 1
    lappend held $inst
}
foreach path [output_paths] {
    foreach inst $path {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "power recovery: [llength $held] cells held"

repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst $held {
    $inst setDoNotTouch 0
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
