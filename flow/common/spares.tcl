# spare cell clusters on a regular grid, after global placement and before the tree
# SPARE_GRID gives columns and rows over the core box. A grid point is kept where its cluster,
# with SPARE_CLEARANCE around it, stays inside the core and off macros, hard blockages and
# regions; the cluster then takes the nearest free sites in two rows there.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# masters: the drive and threshold voltage that the netlist uses most for each function, among
# cells that the flow may use and that no one fixed; a function that the netlist lacks takes its
# x1 cell in the netlist's most used threshold voltage
set functions {INV INV BUF NAND2 NAND2 NOR2 NOR2 XOR2 XOR2 AOI22 OAI22 AO22 SDFH SDFH}
proc dont_use {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

array set ::uses {}
array set vt_uses {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [dont_use $name]} {
        continue
    }
    incr ::uses($name)
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> vt]} {
        incr vt_uses($vt)
    }
}
set ::common_vt [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get vt_uses]] 0]

proc pick_master {function} {
    set best ""
    set count 0
    foreach name [array names ::uses] {
        if {[regexp "^${function}x\[0-9\]" $name] && $::uses($name) > $count} {
            set best $name
            set count $::uses($name)
        }
    }
    if {$best eq ""} {
        set best ${function}x1_ASAP7_75t_$::common_vt
    }
    if {[[ord::get_db] findMaster $best] eq "NULL"} {
        error "spare cells: no master $best for $function"
    }
    return $best
}

array set ::master_of {}
foreach function [lsort -unique $functions] {
    set ::master_of($function) [pick_master $function]
}
set ::tie_master TIELOx1_ASAP7_75t_$::common_vt
if {[$db findMaster $::tie_master] eq "NULL"} {
    error "spare cells: no master $::tie_master"
}
puts "spare cells: [join [lmap function [lsort -unique $functions] {set ::master_of($function)}] {, }], $::tie_master"

# rows, by height
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# keep-outs: macros with their halo, hard blockages, regions
set clearance [expr {round($::env(SPARE_CLEARANCE) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# fixed cells already in the rows (taps, the output paths), which a cluster must not cover
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {box boxes {margin 0}} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $margin && $a0 - $margin < $x1 && $y0 < $b1 + $margin && $b0 - $margin < $y1} {
            return 1
        }
    }
    return 0
}

# the cluster's two rows: flops, tie and buffers below, gates above
set lower {SDFH SDFH TIE INV INV BUF}
set upper {NAND2 NAND2 NOR2 NOR2 XOR2 XOR2 AOI22 OAI22 AO22}
proc width_of {function} {
    if {$function eq "TIE"} {
        return [[[ord::get_db] findMaster $::tie_master] getWidth]
    }
    return [[[ord::get_db] findMaster $::master_of($function)] getWidth]
}
set cluster_width 0
foreach part [list $lower $upper] {
    set width 0
    foreach function $part {
        incr width [width_of $function]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}

# grid points
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns grid_rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set placed_clusters {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]

        # the lower of two rows nearest the point, and the first free span of sites from the
        # point outwards
        set index 0
        foreach entry $rows {
            if {[lindex $entry 0] + $row_height <= $y} {
                incr index
            }
        }
        set index [expr {min($index, [llength $rows] - 2)}]
        lassign [lindex $rows $index] y0 row_x0 row_x1 orient0
        lassign [lindex $rows [expr {$index + 1}]] y1 - - orient1
        set found 0
        for {set step 0} {$step < 200 && !$found} {incr step} {
            foreach sign {1 -1} {
                set start [expr {$x - $cluster_width / 2 + $sign * $step * $site}]
                set start [expr {$row_x0 + ($start - $row_x0) / $site * $site}]
                set box [list $start $y0 [expr {$start + $cluster_width}] [expr {$y1 + $row_height}]]
                if {$start < [$core xMin] || $start + $cluster_width > [$core xMax]} {
                    continue
                }
                if {[overlaps $box $keepouts $clearance] || [overlaps $box $fixed]} {
                    continue
                }
                set found 1
                break
            }
        }
        if {!$found || abs($start + $cluster_width / 2 - $x) > $pitch_x / 4} {
            continue
        }
        lappend placed_clusters [list $row $column $start $y0 $orient0 $y1 $orient1]
    }
}
if {![llength $placed_clusters]} {
    error "spare cells: no grid point is free"
}

# clusters: fixed cells, every input on the cluster's tie net, every output open
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set spares {}
set spare_flops {}
foreach cluster $placed_clusters {
    lassign $cluster row column start y0 orient0 y1 orient1
    set prefix spare_r${row}c${column}
    set tie [odb::dbInst_create $block [$db findMaster $::tie_master] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set counts {}
    foreach part [list $lower $upper] y [list $y0 $y1] orient [list $orient0 $orient1] {
        set x $start
        foreach function $part {
            if {$function eq "TIE"} {
                set inst $tie
            } else {
                dict incr counts $function
                set name ${prefix}_[string tolower $function]_[dict get $counts $function]
                set inst [odb::dbInst_create $block [$db findMaster $::master_of($function)] $name]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                        $iterm connect $tie_net
                    }
                }
                if {$function eq "SDFH"} {
                    [$inst findITerm CLK] connect $clock
                    lappend spare_flops $inst
                }
            }
            [$inst findITerm VDD] connect $power
            [$inst findITerm VSS] connect $ground
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            lappend spares $inst
        }
    }
    $tie_net setDoNotTouch 1
}

# The combinational spares and the ties are dont_touch from here on. The flops stay free until
# the tree is built, because the tree builder must reconnect their clock pins.
set area 0
foreach inst $spares {
    if {$inst ni $spare_flops} {
        $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts [format "spare cells: %d clusters on a %d x %d grid (pitch %.1f x %.1f um), %d cells, %d flops, %.2f um2" \
    [llength $placed_clusters] $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] \
    [llength $spares] [llength $spare_flops] [expr {$area / double($dbu * $dbu)}]]
