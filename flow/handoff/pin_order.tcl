read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# inner corner of the notch
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        lassign $point notch_x notch_y
    }
}

# Signal pins are sorted along their edge: the left edge from the top down, the bottom edge and
# the notch floor from left to right. Supply pins are the M9 straps, listed from left to right.
set rows {}
foreach bterm [$block getBTerms] {
    set direction [string tolower [$bterm getIoType]]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ne "M9"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$supply} {
                lassign [list area 3 $x] edge rank key
            } elseif {[$box xMin] == [$die xMin]} {
                lassign [list left 0 [expr {-$y}]] edge rank key
            } elseif {[$box yMin] == [$die yMin]} {
                lassign [list bottom 1 $x] edge rank key
            } elseif {abs([$box yMax] - $notch_y) < $dbu && [$box xMin] >= $notch_x} {
                lassign [list notch 2 $x] edge rank key
            } else {
                error "[$bterm getName] is on no edge of the die"
            }
            lappend rows [list $rank $key $edge [$bterm getName] $direction $layer $x $y]
        }
    }
}

set file [open $::env(OUT) w]
puts $file "edge,position,port,direction,layer,x_um,y_um"
set last ""
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row rank key edge name direction layer x y
    set position [expr {$edge eq $last ? $position + 1 : 1}]
    set last $edge
    puts $file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $position $name $direction $layer [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $file
