proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
        return SDFHx${drive}_$suffix
    }
    return ""
}

# Each plain flop is rebuilt under its own name as the scan flop of the same drive and Vt,
# because odb can only swap masters with the same pins.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set count 0

    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
        foreach {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_en
        incr count
    }
    return $count
}

# Chain k runs from scan_in[k] to scan_out[k]. The flops are cut into vertical strips, one a chain;
# each chain runs down the left half of its strip and back up the right half, in bands of eight rows
# with the direction turning in each band, so that it starts and ends near the top edge.
# Flops whose names match edge_pattern are visited last on the way down and first on the way up, in
# bands of five rows, because their outputs leave the block and a short hop keeps their loads alike.
# Their bands turn so that both halves meet at the middle of the strip.
proc stitch_scan_chains {flops first count {edge_pattern ""}} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {8 * [$site getHeight]}]
    set edge_band [expr {5 * [$site getHeight]}]
    set bottom [[$block getCoreArea] yMin]

    set placed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]

    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order {}
        foreach side {down up} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
            set keyed {}
            foreach entry $part {
                lassign $entry flop x y
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                if {$edge_pattern ne "" && [string match $edge_pattern [string map {\\ ""} [$flop getName]]]} {
                    set edge_row [expr {($y - $bottom) / $edge_band}]
                    set row [expr {-1 - $edge_row}]
                    set along [expr {$edge_row % 2 ? $x : -$x}]
                }
                lappend keyed [list $flop $row $along]
            }
            set keyed [lsort -integer -index 2 $keyed]
            set keyed [lsort -integer -index 1 {*}[expr {$side eq "down" ? "-decreasing" : ""}] $keyed]
            foreach entry $keyed {
                lappend order [lindex $entry 0]
            }
        }

        set port [expr {$first + $chain}]
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set qn [$flop findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "[$flop getName]_scan"]
            }
            set net [$qn getNet]
        }
        connect_scan_out $net $port
    }
}

# The RTL ties each scan output low. The port, or the buffer before it, is moved from the tie to
# the chain's last flop, and the tie goes once it drives nothing. A port that sat straight on the
# tie gets a buffer of its own, because the last flop also drives logic.
proc connect_scan_out {chain_net index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set load $port
    set net [$load getNet]
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[string match TIE* [[$driver getMaster] getName]]} {
            break
        }
        set load [$driver findITerm A]
        set net [$load getNet]
    }

    $load disconnect
    if {$load eq $port} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer$index]
        set port_net [odb::dbNet_create $block scan_out_net$index]
        $port connect $port_net
        [$buffer findITerm Y] connect $port_net
        set load [$buffer findITerm A]
        foreach supply {VDD VSS} {
            [$buffer findITerm $supply] connect [$block findNet $supply]
        }
        set pin [$port getBBox]
        $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
    }
    $load connect $chain_net
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}
