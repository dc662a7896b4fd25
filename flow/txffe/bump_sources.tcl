set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# die outline and notch corner
lassign [lrange $::env(DIE_AREA) 2 9] die_w - - - notch_x notch_y - die_h

# bumps on a 50 um grid for each rail, the two rails interleaved at half a pitch in x and y
# The interleaved array is centred on the arm's width and on the die's height. VSS takes the
# outer columns, next to the capture and tap memories on the left edge and the last pattern
# memory at the arm's right end, and VDD the outer rows, one of them over the pattern memories
# along the top edge. With the array started at 25 um, the arm's right end and the memory band
# had no bump of one rail within 35 um, and the drop was 3.2%.
# Each bump is given as points along the M9 straps of its net under its 16 um landing,
# since a single point would overstate the drop in the thin top metal.
set pitch 50.0
set landing 16.0
set step 4.0
set half [expr {$pitch / 2}]
set first_x [expr {($notch_x - floor(($notch_x - $landing) / $half) * $half) / 2}]
set first_y [expr {($die_h - floor(($die_h - $landing) / $half) * $half) / 2}]
set lines {}
foreach {net start_x start_y} [list VDD [expr {$first_x + $half}] $first_y VSS $first_x [expr {$first_y + $half}]] {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2 / $dbu}] \
                    [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]]
            }
        }
    }

    set sources {}
    for {set bx $start_x} {$bx + $landing / 2 <= $die_w} {set bx [expr {$bx + $pitch}]} {
        for {set by $start_y} {$by + $landing / 2 <= $die_h} {set by [expr {$by + $pitch}]} {
            set x0 [expr {$bx - $landing / 2}]
            set x1 [expr {$bx + $landing / 2}]
            set y0 [expr {$by - $landing / 2}]
            set y1 [expr {$by + $landing / 2}]
            if {$x1 > $notch_x && $y1 > $notch_y} {
                continue
            }
            foreach strap $straps {
                lassign $strap x bottom top
                if {$x < $x0 || $x > $x1} {
                    continue
                }
                for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
                    if {$y >= $bottom && $y <= $top} {
                        lappend sources [format {["M9", %.3f, %.3f]} $x $y]
                    }
                }
            }
        }
    }
    lappend lines "sources.$net = \[\n    [join $sources ",\n    "],\n\]"
}

set out [open $::env(POWER_SOURCES_FILE) w]
puts $out "\[power\]"
puts $out [join $lines "\n"]
close $out
