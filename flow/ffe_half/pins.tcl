set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set left [expr {[$die xMin] / $dbu}]
set right [expr {[$die xMax] / $dbu}]
set bottom [expr {[$die yMin] / $dbu}]
set top [expr {[$die yMax] / $dbu}]
set centre [expr {($left + $right) / 2}]

# Pins sit on M5, two tracks apart within a group.
set step 0.096

proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

proc pin {name x y} {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
}

# top: controls and core_clk in the middle, sym_in in symbol order either side
set controls_left [concat core_srst_n tbl_we [bits tbl_addr*] [bits tbl_wdata*] tbl_commit]
set controls_right [concat scan_en [bits scan_in*] [bits scan_out*]]

pin core_clk $centre $top
set x [expr {$centre - 2 * $step}]
foreach name [lreverse $controls_left] {
    set x [expr {$x - $step}]
    pin $name $x $top
}
set middle_left [expr {$x - 2 * $step}]
set x [expr {$centre + 2 * $step}]
foreach name $controls_right {
    set x [expr {$x + $step}]
    pin $name $x $top
}
set middle_right [expr {$x + 2 * $step}]

set symbols [bits sym_in*]
set half [expr {[llength $symbols] / 4}]
set pitch [expr {($middle_left - $left) / $half}]
if {$pitch < 3 * $step} {
    error "sym_in needs [expr {3 * $step}] um a symbol and has $pitch"
}
for {set i 0} {$i < 2 * $half} {incr i} {
    if {$i < $half} {
        set x [expr {$left + ($i + 0.5) * $pitch - $step / 2}]
    } else {
        set x [expr {$middle_right + ($i - $half + 0.5) * $pitch - $step / 2}]
    }
    pin [lindex $symbols [expr {2 * $i}]] $x $top
    pin [lindex $symbols [expr {2 * $i + 1}]] [expr {$x + $step}] $top
}

# bottom: dac_data in sample order, fwd_clk between samples 23 and 24
set data [bits dac_data*]
set samples [expr {[llength $data] / 8}]
set pitch [expr {($right - $left) / $samples}]
if {$pitch < 9 * $step} {
    error "dac_data needs [expr {9 * $step}] um a sample and has $pitch"
}
for {set j 0} {$j < $samples} {incr j} {
    set x [expr {$left + ($j + 0.5) * $pitch - 3.5 * $step}]
    for {set bit 0} {$bit < 8} {incr bit} {
        pin [lindex $data [expr {8 * $j + $bit}]] [expr {$x + $bit * $step}] $bottom
    }
}
pin fwd_clk $centre $bottom
