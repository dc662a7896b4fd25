source $::env(FLOW_COMMON)/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops are taken in columns from right to left, and each column is walked up or down in turn.
# The leftmost column runs down, so that a chain ends low on the left edge, next to the scan ports.
proc snake_order {flops column} {
    set entries {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend entries [list $flop [expr {$x / $column}] $y]
    }
    set columns [lsort -integer -unique [lmap entry $entries {lindex $entry 1}]]
    set keyed {}
    foreach entry $entries {
        lassign $entry flop index y
        set down [expr {[lsearch -sorted -integer $columns $index] % 2 == 0}]
        lappend keyed [list $flop $index [expr {$down ? -$y : $y}]]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    return [lmap entry $keyed {lindex $entry 0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc stitch {net flops} {
    set block [ord::get_db_block]
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set net [$qn getNet]
    }
    return $net
}

# scan flops by clock, through the clock gates
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm CLK] getNet]
    }
}

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops([[clock_root [[$inst findITerm CLK] getNet]] getName]) $inst
    }
}
foreach clock [array names flops] {
    if {$clock ni {core_clk cap_clk reg_clk}} {
        error "[llength $flops($clock)] scan flops on net $clock, which is not a clock port"
    }
}

# core_clk segments of chains 0 to 3
# Each chain comes out of u_half7 and crosses the top in its own band of rows, from the right to
# the left edge, and ends in a short tail of the flops nearest the scan ports, so that its last
# flop drives its port over a few microns. Chain 0 takes the highest band and tail, since its
# port is the highest of the four.
set tail_length 16
set first_pin [[lindex [[$block findBTerm {scan_out[0]}] getBPins] 0] getBBox]
set last_pin [[lindex [[$block findBTerm {scan_out[3]}] getBPins] 0] getBBox]
set ports_y [expr {([$first_pin yMin] + [$last_pin yMin]) / 2}]
set by_distance [lsort -integer -index 1 [lmap flop $flops(core_clk) {
    lassign [$flop getLocation] x y
    list $flop [expr {$x + abs($y - $ports_y)}]
}]]
set tails [lsort -integer -decreasing -index 2 [lmap entry [lrange $by_distance 0 [expr {4 * $tail_length - 1}]] {
    list {*}$entry [lindex [[lindex $entry 0] getLocation] 1]
}]]
set by_height [lsort -integer -decreasing -index 1 [lmap entry [lrange $by_distance [expr {4 * $tail_length}] end] {
    list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 1]
}]]

set column [expr {round(8.0 * $dbu)}]
set total [llength $by_height]
for {set chain 0} {$chain < 4} {incr chain} {
    set band [lrange $by_height [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
    set tail [lrange $tails [expr {$chain * $tail_length}] [expr {($chain + 1) * $tail_length - 1}]]
    set order [concat [snake_order [lmap entry $band {lindex $entry 0}] $column] \
        [lmap entry [lsort -integer -decreasing -index 1 $tail] {lindex $entry 0}]]

    # The placer has buffered the partition's own path to the port. Those repeaters go, the
    # chain starts on the partition's output net, and the port gets a buffer of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set net $port_net
    while 1 {
        set driver [driver_of $net]
        if {[$driver getName] eq "u_half7"} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
        set net $input
    }
    set last [stitch $net $order]

    set pin [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER_CELL)] scan_out_buffer$chain]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $port_net
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setLocation [[$block getCoreArea] xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED

    lassign [[lindex $order end] getLocation] x y
    set distance [expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($dbu)}]
    puts [format "chain %d: %d top flops after u_half7, last flop %.1f um from its port" $chain [llength $order] $distance]
}

# chain 4 on cap_clk and chain 5 on reg_clk
foreach chain {4 5} clock {cap_clk reg_clk} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set order [snake_order $flops($clock) $column]
    connect_scan_out [stitch $net $order] $chain

    # a port buffer made here goes next to its port on the left edge
    set buffer [$block findInst scan_out_buffer$chain]
    if {$buffer ne "NULL"} {
        set pin [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
        $buffer setLocation [[$block getCoreArea] xMin] [$pin yMin]
    }
    puts "chain $chain: [llength $order] flops on $clock"
}

# The corridor's region and partial blockage have steered the global placement and go here. The
# legalizer would otherwise keep every other cell out of the region, the clock trunk and the
# corridor's own buffers too, and its check takes the taps under the blockage for cells off
# their rows.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

source $::env(FLOW_COMMON)/checks.tcl
