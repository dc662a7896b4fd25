read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing at both corners, as in the layout flow after the clock tree
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc find_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# request sampler and the front end's synchronous reset
# The reset register has only an inverted output, so the reset itself is taken behind the
# inverter that already drives it to the front end.
set sampler [find_instance "u_reg_if.req_seen*"]
set reset_register [find_instance "u_rst_reg.srst_n_late*"]
set reset_net ""
foreach iterm [[[$reset_register findITerm QN] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
        set reset_net [[[$iterm getInst] findITerm Y] getNet]
        break
    }
}
if {$reset_net eq ""} {
    error "no inverter behind [$reset_register getName]"
}
set sampler_pin [$sampler findITerm D]
set request_net [$sampler_pin getNet]
puts "sampler [$sampler getName], request [$request_net getName], reset [$reset_net getName]"

# the sampler's paths before the change
estimate_parasitics -placement
report_checks -path_delay min -to [$sampler getName]/D -corner fast
report_checks -path_delay max -to [$sampler getName]/D -corner slow

global_route -start_incremental

# the change: the sampler takes the request only while the front end is out of reset
set gate [odb::dbInst_create $block [$db findMaster $::env(ECO_GATE_CELL)] eco_req_seen_gate]
set gated_net [odb::dbNet_create $block eco_req_seen_d]
$sampler_pin disconnect
$sampler_pin connect $gated_net
[$gate findITerm A] connect $request_net
[$gate findITerm B] connect $reset_net
[$gate findITerm Y] connect $gated_net
set added [list $gate]

# room beside the sampler
# Fill and decap cells within two rows and 3 um of the sampler are taken out, the new cell is
# legalized with every other cell locked, and the gaps are filled again at the end.
lassign [$sampler getLocation] sampler_x sampler_y
set reach [expr {3 * $dbu}]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set removed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $sampler_x) <= $reach && abs($y - $sampler_y) <= 2 * $row_height} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "fill and decap cells taken out: [llength $removed]"
$gate setLocation $sampler_x $sampler_y
$gate setPlacementStatus PLACED

proc legalize_added {added} {
    foreach inst $added {
        set free([$inst getName]) 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![info exists free([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_added $added

# hold and slew repair, limited to the change
# Every other cell and net is held by dont_touch for the repair, and released after it.
set touched [list $request_net $reset_net $gated_net]
set held {}
foreach inst [$block getInsts] {
    set existing([$inst getName]) 1
    if {$inst ne $gate && ![$inst isDoNotTouch]} {
        lappend held $inst
    }
}
foreach net [$block getNets] {
    set existing_net([$net getName]) 1
    if {[lsearch -exact $touched $net] < 0 && ![$net isDoNotTouch] && ![$net isSpecial]} {
        lappend held $net
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
estimate_parasitics -placement
repair_design -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach object $held {
    $object setDoNotTouch 0
}

# cells and nets that the repair added
foreach inst [$block getInsts] {
    if {![info exists existing([$inst getName])]} {
        lappend added $inst
    }
}
foreach net [$block getNets] {
    if {![info exists existing_net([$net getName])]} {
        lappend touched $net
    }
}
if {[llength $added] > 1} {
    legalize_added $added
}
puts "cells added: [join [lmap inst $added {$inst getName}]]"
puts "nets rerouted: [join [lmap net $touched {$net getName}]]"

# routing of the nets whose pins changed
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/eco_congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing of the change after routing
estimate_parasitics -global_routing
report_checks -path_delay min -through [$gate getName]/Y -corner fast
report_checks -path_delay max -through [$gate getName]/Y -corner slow
report_checks -path_delay min -through [$gate getName]/B -corner fast
report_checks -path_delay max -through [$gate getName]/B -corner slow
report_check_types -max_slew -max_capacitance -violators

write_db $::env(OUT_ODB)
