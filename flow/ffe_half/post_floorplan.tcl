source $::env(FLOW_COMMON)/scan.tcl
set block [ord::get_db_block]

puts "scan flops: [swap_scan_flops]"

# The output registers sit in a band along the bottom edge, next to their pins, so that the bus
# leaves them on short wires. Other cells may share the band.
set core [$block getCoreArea]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set region [odb::dbRegion_create $block outputs]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $::env(OUTPUT_BAND_ROWS) * $row}]
set group [odb::dbGroup_create $region outputs]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $::env(OUTPUT_REGISTERS) $name]} {
        $group addInst $inst
    }
}
puts "output registers: [llength [$group getInsts]]"

# Every tap table bit drives a lookup in all 48 outputs, across the whole width. The table
# registers sit in a band at the middle of the top edge, so that their wires split both ways
# there and no single column carries them all.
set width [expr {$::env(TABLE_BAND_WIDTH) * [$block getDbUnitsPerMicron]}]
set height [expr {$::env(TABLE_BAND_ROWS) * $row}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set region [odb::dbRegion_create $block tables]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {int($middle - $width / 2)}] [expr {[$core yMax] - $height}] [expr {int($middle + $width / 2)}] [$core yMax]
set group [odb::dbGroup_create $region tables]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $::env(TABLE_REGISTERS) $name]} {
        $group addInst $inst
    }
}
puts "table registers: [llength [$group getInsts]]"
