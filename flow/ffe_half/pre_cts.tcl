source $::env(FFE_HALF_DIR)/output_paths.tcl
set block [ord::get_db_block]

# the output paths stay where they stand
set paths [output_paths]
foreach path $paths {
    foreach inst $path {
        $inst setPlacementStatus FIRM
    }
}

# The output registers and the forwarded clock gate share one buffer at the bottom edge, so that
# the bus and fwd_clk part only in the last level of the tree.
set pins {}
foreach path $paths {
    lappend pins [get_pins -of_objects [get_cells [[lindex $path 0] getName]] -filter "name == CLK"]
}
set gate [$block findInst u_fwd.u_fwd_icg.u_icg]
lappend pins [get_pins u_fwd.u_fwd_icg.u_icg/CLK]

set dbu [$block getDbUnitsPerMicron]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {[[[$block findBTerm fwd_clk] getBBox] xCenter] / double($dbu)}]
set y [expr {([[$block getCoreArea] yMin] + $::env(OUTPUT_BAND_ROWS) * $row / 2) / double($dbu)}]

$gate setDoNotTouch 0
insert_buffer -net core_clk -load_pins $pins -buffer_cell $::env(OUTPUT_CLOCK_BUFFER_CELL) \
    -location [list $x $y] -buffer_name output_clock_root -net_name output_clock
$gate setDoNotTouch 1
puts "output clock group: [llength $pins] clock pins"
