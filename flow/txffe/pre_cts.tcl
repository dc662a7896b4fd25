set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# register clocks, for the SRAM pins after the tree
set ::register_clock {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set ::register_clock [$inst getName] [[[$inst findITerm CLK] getNet] getName]
    }
}

# SRAM clock pins
# The tree builder would put the SRAMs on a tree of their own, clocked apart from the registers
# that they talk to. They are taken off here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in {core_clk cap_clk}} {
            lappend ::sram_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
}
puts "sram clock pins: [llength $::sram_clock_pins]"

# partition trunk
# An H-tree in the corridor: one cell for each lane pair midway between its two partitions, one
# for each half of the row, and one at the centre. Every partition is reached through the same
# cells and the same wire lengths, so the two forwarded clocks of a lane part only at the pins.
set cell $::env(TRUNK_BUFFER_CELL)
set pin_y [expr {[[[$block findInst u_half0] getBBox] yMax] / $dbu}]
set lane_y [expr {$pin_y + 2.0}]
set trunk_y [expr {$pin_y + 10.0}]

proc pin_x {name} {
    set block [ord::get_db_block]
    return [expr {[[[$block findITerm $name] getBBox] xCenter] / double([$block getDbUnitsPerMicron])}]
}

set trunk {}
set lane_x {}
set lane_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [list u_half[expr {2 * $lane}]/core_clk u_half[expr {2 * $lane + 1}]/core_clk]
    set x [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 1]]) / 2}]
    set inst [insert_buffer -net core_clk -load_pins $pins -buffer_cell $cell -location [list $x $lane_y] \
        -buffer_name clock_lane$lane -net_name clock_lane$lane]
    lappend trunk $inst
    lappend lane_x $x
    lappend lane_pins [$inst getName]/A
}

set side_x {}
set side_pins {}
foreach side {left right} lanes {{0 1} {2 3}} {
    set x [expr {([lindex $lane_x [lindex $lanes 0]] + [lindex $lane_x [lindex $lanes 1]]) / 2}]
    set inst [insert_buffer -net core_clk -load_pins [lmap lane $lanes {lindex $lane_pins $lane}] \
        -buffer_cell $cell -location [list $x $trunk_y] -buffer_name clock_$side -net_name clock_$side]
    lappend trunk $inst
    lappend side_x $x
    lappend side_pins [$inst getName]/A
}

set x [expr {([lindex $side_x 0] + [lindex $side_x 1]) / 2}]
lappend trunk [insert_buffer -net core_clk -load_pins $side_pins -buffer_cell $cell \
    -location [list $x $trunk_y] -buffer_name clock_trunk -net_name clock_trunk]

# The trunk stays as built. The tree builder sees the centre cell as one sink, with the
# partitions' own insertion delay behind it, and balances the register tree against it.
foreach inst $trunk {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
    puts "trunk [$inst getName] at [lmap value [$inst getLocation] {expr {$value / $dbu}}]"
}
