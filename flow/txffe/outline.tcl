# usage: tclsh outline.tcl LEF CORE_MARGIN LEFT_MARGIN CHANNEL CORRIDOR NOTCH_WIDTH NOTCH_HEIGHT
# prints the die and core polygons, the first partition x and the partition pitch in um

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

lassign $argv lef_file margin left_margin channel corridor notch_width notch_height

set lef [open $lef_file]
set text [read $lef]
close $lef
if {![regexp {MACRO\s+ffe_half.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> part_w part_h]} {
    error "no size of ffe_half in $lef_file"
}

set site 0.054
set row 0.27
set column 0.432

# partitions on the bottom edge
set first_x [snap_up $left_margin $column]
set pitch_x [snap_up [expr {$part_w + $channel}] $column]
set width [snap_up [expr {$first_x + 7 * $pitch_x + $part_w}] $site]

# corridor top is the notch floor, at 1 - NOTCH_HEIGHT of the die
set notch_y [snap_up [expr {$margin + $part_h + $corridor}] $row]
set height [snap_up [expr {$notch_y / (1.0 - $notch_height)}] $row]
set notch_x [snap [expr {$width * (1.0 - $notch_width)}] $site]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
# partitions abut the right edge, so the core reaches it there
set core [list $margin $margin $width $margin $width [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $margin [expr {$height - $margin}]]

puts [lmap value [concat $die $core $first_x $pitch_x] {format %.3f $value}]
