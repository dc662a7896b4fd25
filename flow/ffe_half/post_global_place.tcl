source $::env(FLOW_COMMON)/scan.tcl
source $::env(FFE_HALF_DIR)/output_paths.tcl
set block [ord::get_db_block]

# output paths: register, inverter, port buffer
set registers {}
set inverters {}
set buffers {}
foreach path [output_paths] {
    lassign $path register inverter buffer
    lappend registers $register
    lappend inverters $inverter
    lappend buffers $buffer
}

# The data and clock paths get fixed cells, so that the forwarded clock delay keeps matching the
# register's clock-to-output at every corner. Registers stay free until the tree is built, because
# the tree builder must reconnect their clock pins.
proc set_master {inst cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell"
    }
    $inst setDoNotTouch 0
    $inst swapMaster $master
}

foreach register $registers inverter $inverters buffer $buffers {
    set_master $register $::env(OUTPUT_REGISTER_CELL)
    set_master $inverter $::env(OUTPUT_INVERTER_CELL)
    set_master $buffer $::env(OUTPUT_BUFFER_CELL)
}
set_master [$block findInst u_fwd.u_fwd_icg.u_icg] $::env(FWD_GATE_CELL)

# Each bit's register, inverter and port buffer stand in a row over its pin. Bits follow the pins
# from left to right, one row after another, so that neighbours in a row are OUTPUT_BAND_ROWS bits
# apart.
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set bit 0
foreach register $registers inverter $inverters buffer $buffers {
    set pin [[[[$buffer findITerm Y] getNet] get1stBTerm] getBBox]
    set width [expr {[[$register getMaster] getWidth] + [[$inverter getMaster] getWidth] + [[$buffer getMaster] getWidth]}]
    set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    lassign [lindex $rows [expr {$bit % $::env(OUTPUT_BAND_ROWS)}]] y orient
    foreach inst [list $register $inverter $buffer] {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    incr bit
}

# chains by location
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
stitch_scan_chains $flops 0 $::env(SCAN_CHAINS) $::env(OUTPUT_REGISTERS)

# fwd_clk leaves through the same buffer cell as the data bits
set pin [[$block findBTerm fwd_clk] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu) + 1.0}]]
set last [driver_of [$block findNet fwd_clk]]
$last setDoNotTouch 0
set fwd_buffer [insert_buffer -buffer_cell $::env(OUTPUT_BUFFER_CELL) -net fwd_clk \
    -location $location -buffer_name fwd_clk_out -net_name fwd_clk_gated]
$last setDoNotTouch 1

foreach inst [concat $inverters $buffers $fwd_buffer] {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
set_dont_touch [get_cells {u_fwd.u_fwd_icg.u_icg u_fwd.u_fwd_inv*}]
puts "output paths: $bit registers $::env(OUTPUT_REGISTER_CELL), inverters $::env(OUTPUT_INVERTER_CELL), buffers $::env(OUTPUT_BUFFER_CELL)"

source $::env(FLOW_COMMON)/checks.tcl
