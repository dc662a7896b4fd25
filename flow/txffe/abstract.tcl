read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# The abstract writer covers the whole bounding box. Its obstructions are drawn again as the
# die polygon, so that the notch stays free for the clock synthesizer.
set die [$block getDieArea]
set box [format {RECT\s+0 0 %s %s ;} [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend points [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}]
}
set file [open $::env(LEF)]
set text [read $file]
close $file
set count [regsub -all $box $text "POLYGON $points ;" text]
if {$count == 0} {
    error "no obstruction over the bounding box in $::env(LEF)"
}
set file [open $::env(LEF) w]
puts -nonewline $file $text
close $file
puts "abstract: $count obstructions drawn as the die polygon"
