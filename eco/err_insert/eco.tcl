# error insertion mapped onto spare cells of the base's routed top
source [file join [file dirname [file normalize [info script]]] find_nets.tcl]

read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set symbol $::env(ERR_SYMBOL)
set word_bits [list [expr {2 * $symbol}] [expr {2 * $symbol + 1}]]

# lane word registers of the inverted symbol, every copy
proc word_registers {lane bit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "u_lane$lane.lane_word\[$bit\]" [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no register u_lane$lane.lane_word\[$bit\]"
    }
    return $found
}

# paths into the changed endpoints, before
proc endpoint_slacks {title} {
    puts "paths $title"
    set endpoints {}
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach bit $::word_bits {
            foreach inst [word_registers $lane $bit] {
                lappend endpoints [$inst getName]/D
            }
        }
    }
    lappend endpoints [[instance_of u_cfg.error\[5\]] getName]/D
    foreach name [lsort -unique [concat $endpoints [dict values $::new_endpoints]]] {
        set pin [get_pins $name]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
        puts [format "  %-44s setup SS %7.1f ps  hold FF %7.1f ps" $name $setup $hold]
    }
}
set new_endpoints {}
endpoint_slacks "before the change"

# the named registers, each a variable of the simulation
set sources {}
for {set bit 0} {$bit < 14} {incr bit} {
    lappend sources [register_net u_reg_if.acc_addr\[$bit\]] "!a$bit"
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend sources [register_net u_reg_if.acc_wdata\[$lane\]] "!wd$lane"
}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend sources [register_net u_cfg.state\[$bit\]] "!s$bit"
}
lappend sources [register_net u_reg_if.acc_we] "!we" [register_net u_cfg.error\[5\]] "!e5" \
    [register_net u_reg_if.ack_level] "!ack" [register_net u_reg_if.u_req_sync.stage2] "!rq" \
    [register_net u_reg_if.u_reset_sync.stage2] "!fr" [register_net u_rst_core.srst_n_late] "!srst"

# vectors around a write of 0x0009 by a valid request in the idle state, each variable at its
# value in that access with a probability of 0.9, and random ones
set access {rq 1 ack 0 srst 1 fr 1 s0 0 s1 0 s2 0 we 1}
for {set b 0} {$b < 14} {incr b} {
    dict set access a$b [expr {(9 >> $b) & 1}]
}
expr {srand(9)}
for {set i 0} {$i < $::vectors} {incr i} {
    set near [expr {$i % 4 != 0}]
    dict for {name value} $access {
        set values($name,$i) [expr {$near && rand() < 0.9 ? $value : (rand() < 0.5)}]
    }
    foreach name {e5 wd0 wd1 wd2 wd3} {
        set values($name,$i) [expr {rand() < 0.5}]
    }
}
set known [simulate $sources values 8]
puts "nets simulated: [dict size $known]"

# the RTL's terms, found in the netlist
set valid "rq && !ack && srst && fr"
set start "$valid && !s0 && !s1 && !s2"
set high_zero [join [lmap b {4 5 6 7 8 9 10 11 12 13} {string cat "!a$b"}] " && "]
proc term {formula} {
    upvar known known values values
    return [find_term $known values $formula]
}

# nets with wires above M4 are never taken, since a rerouted net would change them
proc low_wired {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 1
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getTopLayer] getRoutingLevel]
        } else {
            set layer [[$shape getTechLayer] getRoutingLevel]
        }
        if {$layer > $::env(ECO_TOP_LEVEL)} {
            return 0
        }
    }
    return 1
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "[$net getName] has no driver"
}

# the one of several equal nets that reaches a place first: its latest arrival at the slow
# corner, and 1.5 ps for each micron from its driver
proc arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set late 0.0
            foreach property {arrival_max_rise arrival_max_fall} {
                set value [get_property $pin $property]
                if {[string is double -strict $value]} {
                    set late [expr {max($late, $value)}]
                }
            }
            return $late
        }
    }
    return 0.0
}
proc nearest_net {nets place} {
    lassign $place x y
    set best ""
    foreach net $nets {
        if {![low_wired $net]} {
            continue
        }
        lassign [driver_location $net] nx ny
        set distance [expr {[arrival $net] + 1.5 * (abs($nx - $x) + abs($ny - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# literal: a net and the value that it must take; found in either polarity
proc literal {formula place} {
    upvar known known values values
    lassign [find_term $known values $formula] true complement
    set net [nearest_net $true $place]
    if {$net ne ""} {
        return [list $net 1]
    }
    set net [nearest_net $complement $place]
    if {$net ne ""} {
        return [list $net 0]
    }
    return ""
}

# spare clusters and their free cells
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(r\d+c\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index]} {
        dict lappend clusters $cluster [list $kind $inst]
    }
}
if {![dict size $clusters]} {
    error "no spare cells"
}
proc cluster_place {cluster} {
    set inst [lindex [dict get $::clusters $cluster] 0 1]
    return [$inst getLocation]
}
proc nearest_clusters {place} {
    lassign $place x y
    set order {}
    dict for {cluster cells} $::clusters {
        lassign [cluster_place $cluster] cx cy
        lappend order [list $cluster [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    return [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
}
set used {}
set reserved {}
proc take {kinds place {only ""}} {
    set clusters [expr {$only eq "" ? [nearest_clusters $place] : [list $only]}]
    foreach cluster $clusters {
        if {$only eq "" && [lsearch -exact $::reserved $cluster] >= 0} {
            continue
        }
        foreach kind $kinds {
            foreach entry [dict get $::clusters $cluster] {
                lassign $entry cell_kind inst
                if {$cell_kind eq $kind && [lsearch -exact $::used $inst] < 0} {
                    lappend ::used $inst
                    dict set ::used_clusters $cluster 1
                    return $inst
                }
            }
        }
    }
    error "no free spare $kinds near $place"
}
set used_clusters {}

# connecting a spare: its pins leave the tie net for the given nets
set touched {}
set created 0
proc touch {net} {
    if {[lsearch -exact $::touched $net] < 0} {
        lappend ::touched $net
    }
}
proc wire_spare {inst pins output} {
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        touch $tie
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
        touch $net
    }
    set net [odb::dbNet_create [ord::get_db_block] eco_err_[incr ::created]]
    [$inst findITerm $output] connect $net
    touch $net
    $inst setDoNotTouch 1
    return $net
}
proc gate {kind a b place {only ""}} {
    switch $kind {
        nand {
            set inst [take {nand2 oai22} $place $only]
        }
        nor {
            set inst [take {nor2 aoi22} $place $only]
        }
        and {
            set inst [take {ao22} $place $only]
            return [wire_spare $inst [list A1 $a A2 $b] Y]
        }
        or {
            set inst [take {ao22} $place $only]
            return [wire_spare $inst [list A1 $a A2 $a B1 $b B2 $b] Y]
        }
        inv {
            set inst [take {inv} $place $only]
            return [wire_spare $inst [list A $a] Y]
        }
        buf {
            set inst [take {buf} $place $only]
            return [wire_spare $inst [list A $a] Y]
        }
        xor {
            set inst [take {xor2} $place $only]
            return [wire_spare $inst [list A $a B $b] Y]
        }
    }
    if {[string match *22* [[$inst getMaster] getName]]} {
        return [wire_spare $inst [list A1 $a A2 $a B1 $b B2 $b] Y]
    }
    return [wire_spare $inst [list A $a B $b] Y]
}

# AND of literals, as a net that is 1 (want 1) or 0 (want 0) when all hold
proc and_tree {literals want place} {
    while {[llength $literals] > 1} {
        set high [lsearch -all -index 1 $literals 1]
        set low [lsearch -all -index 1 $literals 0]
        if {[llength $high] >= 2} {
            lassign $high i j
            set out [list [gate nand [lindex $literals $i 0] [lindex $literals $j 0] $place] 0]
        } elseif {[llength $low] >= 2} {
            lassign $low i j
            set out [list [gate nor [lindex $literals $i 0] [lindex $literals $j 0] $place] 1]
        } else {
            set i [lindex $low 0]
            set literals [lreplace $literals $i $i [list [gate inv [lindex $literals $i 0] {} $place] 1]]
            continue
        }
        set literals [lreplace [lreplace $literals $j $j] $i $i]
        lappend literals $out
    }
    lassign [lindex $literals 0] net value
    if {$value != $want} {
        set net [gate inv $net {} $place]
    }
    return $net
}

# the decode beside cfg_regs
# The address is decoded first, from the largest address terms that the netlist already has, and
# the access start, which comes late, joins it in the last gate.
proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set x [expr {$x + $ix / [llength $insts]}]
        set y [expr {$y + $iy / [llength $insts]}]
    }
    return [list $x $y]
}
set address_place [centroid [lmap b {0 1 2 3 4 5 6 7 8 9 10 11 12 13} {instance_of u_reg_if.acc_addr\[$b\]}]]
set cubes [find_cubes $known values [dict keys $access] {e5 wd0 wd1 wd2 wd3} $access]
puts "cubes found: [llength $cubes]"
set register_of {rq u_reg_if.u_req_sync.stage2 ack u_reg_if.ack_level srst u_rst_core.srst_n_late
    fr u_reg_if.u_reset_sync.stage2 we u_reg_if.acc_we}
for {set b 0} {$b < 3} {incr b} {
    dict set register_of s$b u_cfg.state\[$b\]
}
for {set b 0} {$b < 14} {incr b} {
    dict set register_of a$b u_reg_if.acc_addr\[$b\]
}

# literals that cover a term: the largest cubes first, then the registers themselves
proc cover {variables place title} {
    upvar cubes cubes access access register_of register_of
    set left $variables
    set literals {}
    foreach size [lsort -unique -integer -decreasing [lmap cube $cubes {llength [lindex $cube 2]}]] {
        foreach cube $cubes {
            lassign $cube net polarity terms
            if {[llength $terms] != $size || $size < 2} {
                continue
            }
            if {[llength [lmap term $terms {expr {$term in $left ? $term : [continue]}}]] != $size} {
                continue
            }
            set equal [lmap other $cubes {expr {[lsort [lindex $other 2]] eq [lsort $terms] && [lindex $other 1] == $polarity ? [lindex $other 0] : [continue]}}]
            set net [nearest_net $equal $place]
            if {$net eq ""} {
                continue
            }
            lappend literals [list $net $polarity]
            set left [lmap term $left {expr {$term in $terms ? [continue] : $term}}]
            puts "$title term [join [lsort $terms] {, }]: [$net getName]"
        }
    }
    foreach variable $left {
        lappend literals [list [register_net [dict get $register_of $variable]] [expr {![dict get $access $variable]}]]
    }
    puts "$title: [llength $literals] literals, of which registers [llength $left]"
    return $literals
}
# The latest literal of each term joins it in the last gate, beside the register that it feeds,
# and the rest are decoded ahead of it.
proc split_latest {literals} {
    set latest ""
    foreach literal $literals {
        set time [arrival [lindex $literal 0]]
        if {$latest eq "" || $time > $latest_time} {
            set latest $literal
            set latest_time $time
        }
    }
    set index [lsearch -exact $literals $latest]
    puts [format "latest literal %s at %.1f ps" [[lindex $latest 0] getName] $latest_time]
    return [list $latest [lreplace $literals $index $index]]
}
lassign [split_latest [cover [dict keys $access] $address_place write]] write_late write_early
lassign [split_latest [cover [lmap v [dict keys $access] {expr {$v eq "we" ? [continue] : $v}}] $address_place access]] \
    access_late access_early
set late_place [driver_location [lindex $write_late 0]]
proc positive {literal place} {
    lassign $literal net value
    return [expr {$value ? $net : [gate inv $net {} $place]}]
}
set write_late [positive $write_late $late_place]
set write_early_n [and_tree $write_early 0 $address_place]

# ERROR.unmapped: an access to 0x0009 no longer sets bit 5
set error5 [instance_of u_cfg.error\[5\]]
set error5_d [[$error5 findITerm D] getNet]
set access_early [and_tree [concat $access_early [list [list [register_net u_cfg.error\[5\]] 1]]] 1 $address_place]
set keep [gate nand [positive $access_late [$error5 getLocation]] $access_early [$error5 getLocation]]
set error5_next [gate and $error5_d $keep [$error5 getLocation]]
[$error5 findITerm D] disconnect
[$error5 findITerm D] connect $error5_next
touch $error5_d
dict set new_endpoints error5 [$error5 getName]/D

set decode_place $late_place
set start_place $late_place
puts "decode: [llength $used] spare cells in clusters [lsort [dict keys $used_clusters]], address near\
    [lmap v $address_place {format %.1f [expr {$v / double($dbu)}]}] um, start near\
    [lmap v $start_place {format %.1f [expr {$v / double($dbu)}]}] um"

# each lane: a pulse register beside its word register, and an XOR2 for each bit of the symbol
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
    set registers [concat {*}[lmap bit $word_bits {word_registers $lane $bit}]]
    set place {0 0}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lset place 0 [expr {[lindex $place 0] + $x / [llength $registers]}]
        lset place 1 [expr {[lindex $place 1] + $y / [llength $registers]}]
    }
    foreach cluster [nearest_clusters $place] {
        if {![dict exists $used_clusters $cluster] && [lsearch -exact [lmap entry $lanes {lindex $entry 1}] $cluster] < 0} {
            break
        }
    }
    lappend lanes [list $lane $cluster $registers $place]
    lappend reserved $cluster
}

# each lane: a pulse register beside the decode, its pulse carried across the arm by spare
# buffers about every REPEATER_SPACING, and an XOR2 for each bit of the symbol beside the lane's
# word register
# The decode ends late in the cycle, so the pulse registers stand beside it and the long wires
# start from a register.
set spacing [expr {round($::env(REPEATER_SPACING) * $dbu)}]
foreach entry $lanes {
    lassign $entry lane cluster registers place
    set pulse_register [take sdfh $decode_place]
    regexp {^spare_(r\d+c\d+)_} [$pulse_register getName] -> register_cluster
    # The register has QN only, so it holds the complement: D is the NAND of the strobe and the
    # write data, and QN is the pulse.
    set early [gate nor $write_early_n [register_net u_reg_if.acc_wdata\[$lane\]] [$pulse_register getLocation]]
    set pulse_d [gate nand $write_late $early [$pulse_register getLocation]]
    $pulse_register setDoNotTouch 0
    set d_pin [$pulse_register findITerm D]
    set tie [$d_pin getNet]
    touch $tie
    $tie setDoNotTouch 0
    $d_pin disconnect
    $tie setDoNotTouch 1
    $d_pin connect $pulse_d
    set pulse [odb::dbNet_create $block eco_err_pulse$lane]
    [$pulse_register findITerm QN] connect $pulse
    touch $pulse
    $pulse_register setDoNotTouch 1
    dict set new_endpoints pulse$lane [$pulse_register getName]/D

    set point [$pulse_register getLocation]
    set target [cluster_place $cluster]
    set distance [expr {abs([lindex $target 0] - [lindex $point 0]) + abs([lindex $target 1] - [lindex $point 1])}]
    set hops [expr {$distance / $spacing}]
    set net $pulse
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set fraction [expr {double($hop) / ($hops + 1)}]
        set middle [list [expr {round([lindex $point 0] + $fraction * ([lindex $target 0] - [lindex $point 0]))}] \
            [expr {round([lindex $point 1] + $fraction * ([lindex $target 1] - [lindex $point 1]))}]]
        set net [gate buf $net {} $middle]
    }

    foreach bit $word_bits {
        set copies [word_registers $lane $bit]
        set word_d [[[lindex $copies 0] findITerm D] getNet]
        set inverted [gate xor $net $word_d {} $cluster]
        foreach inst $copies {
            [$inst findITerm D] disconnect
            [$inst findITerm D] connect $inverted
        }
        touch $word_d
    }
    puts [format "lane %d: pulse register %s, %d repeaters over %.1f um, XOR2 in cluster %s beside %d word registers" \
        $lane [$pulse_register getName] $hops [expr {$distance / double($dbu)}] $cluster [llength $registers]]
}

# what changed
set cells {}
foreach inst $used {
    lappend cells [$inst getName]
}
puts "spare cells used: [llength $used] in [dict size $used_clusters] clusters"
puts "spare cells: [join [lsort $cells]]"
puts "nets rerouted: [llength $touched]"
puts "nets: [join [lsort [lmap net $touched {$net getName}]]]"
set file [open $::env(CHANGED_NETS) w]
foreach net $touched {
    puts $file [$net getName]
}
close $file

# the new paths at placement parasitics
estimate_parasitics -placement
endpoint_slacks "after the change, placement parasitics"

# the changed nets lose their wires; they are routed again in a session of their own
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $::env(PATCHED_DEF)
