read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Supply pins keep their M9 straps, where the bumps land. The rail and strap ends at the right
# edge under the notch are pins in the database too, but nothing outside the block meets them.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    if {![llength $straps]} {
        error "$net has no pin on M9"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
        odb::dbBox_create $bpin $m9 {*}$strap
    }
    $bpin setPlacementStatus FIRM
}

# With a polygon die the abstract writer blocks every layer of the technology, wells, implants and
# Pad included. It is given the bounding box in this session, and its obstructions are drawn
# again as the die polygon below, so that the notch stays free for the clock synthesizer.
set outline {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend outline [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]
}
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
write_abstract_lef -bloat_occupied_layers $::env(LEF)

set box [format {RECT\s+0 0 %s %s ;} [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set file [open $::env(LEF)]
set text [read $file]
close $file
set count [regsub -all $box $text "POLYGON $outline ;" text]
if {$count == 0} {
    error "no obstruction over the bounding box in $::env(LEF)"
}
set file [open $::env(LEF) w]
puts -nonewline $file $text
close $file
puts "abstract: $count obstructions drawn as the die polygon"
