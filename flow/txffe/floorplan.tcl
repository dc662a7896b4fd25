proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_top [um [$core yMax]]
set core_right [um [$core xMax]]

# notch floor and arm edge, from the die polygon
lassign [lrange $::env(DIE_AREA) 6 7] notch_x notch_y
set arm_right [expr {$notch_x - $::env(CORE_MARGIN)}]

# partitions along the bottom edge in lane order
# They sit one core margin above the edge, where the bus ports meet their pins by short
# straight wires, because a port drawn on a partition pin would lie in its obstruction.
set partition_master [[ord::get_db] findMaster ffe_half]
set partition_y $::env(CORE_MARGIN)
set partition_h [um [$partition_master getHeight]]
foreach inst [instances_of ffe_half] {
    regexp {u_half(\d)} [$inst getName] -> half
    set x [expr {$::env(PARTITION_FIRST_X) + $half * $::env(PARTITION_PITCH)}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# no rows in the partition band, whose channels are for wires only
set band_top [expr {$partition_y + $partition_h + 1.08}]
foreach row [$block getRows] {
    if {[um [[$row getBBox] yMin]] < $band_top} {
        odb::dbRow_destroy $row
    }
}

# pattern SRAMs along the top edge of the arm
# Their pins are on one side edge, so each pair is mirrored to face a shared channel
# that leads down to the lane logic.
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_w [um [$sram_master getWidth]]
set sram_h [um [$sram_master getHeight]]
set channel 8.0
set gap 0.864
set pair_w [expr {2 * $sram_w + $channel + $gap}]
set row_left [expr {$arm_right - 6 * $pair_w + $gap}]
set row_y [expr {floor(($core_top - $sram_h) / 0.048) * 0.048}]
foreach inst [instances_of fakeram_256x64] {
    regexp {u_lane(\d)\W+u_pat(\d)} [$inst getName] -> lane bank
    set index [expr {3 * $lane + $bank}]
    set x [expr {$row_left + ($index / 2) * $pair_w}]
    if {$index % 2} {
        set x [expr {$x + $sram_w + $channel}]
        set orient R0
    } else {
        set orient MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $row_y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# capture and tap memories by the left edge, pins facing the arm
set y $core_top
foreach name {u_cap[./]u_bank0 u_cap[./]u_bank1 u_tap[./]u_sram} {
    foreach inst [concat [instances_of fakeregfile_128x64] [instances_of fakeram7_64x28]] {
        if {![regexp $name [$inst getName]]} {
            continue
        }
        set y [expr {floor(($y - [um [[$inst getMaster] getHeight]]) / 0.048) * 0.048}]
        place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
        $inst setPlacementStatus FIRM
        set y [expr {$y - 2.0}]
    }
}
set macro_column_bottom $y

# Rows are cut around the SRAMs here, and the pieces left in the pin channels are dropped, so
# that no cell or end cap lands among the SRAM pins.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) -row_min_width $channel

# The placer spreads over the core's bounding box, so the notch is blocked as well.
set die_top [um [[$block getDieArea] yMax]]
create_blockage -region [list [expr {$notch_x - $::env(CORE_MARGIN)}] [expr {$notch_y - $::env(CORE_MARGIN)}] $core_right $die_top]

# corridor between partitions and notch floor
set corridor [list $core_left $band_top $core_right [expr {$notch_y - $::env(CORE_MARGIN)}]]
set region [odb::dbRegion_create $block corridor]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap v $corridor {expr {round($v * $dbu)}}]
set group [odb::dbGroup_create $region corridor]
foreach inst [$block getInsts] {
    if {[string match {u_corridor[./]*} [$inst getName]]} {
        $group addInst $inst
    }
}

# The lane words cross the corridor on M2, M4 and M6, so other logic is kept sparse there.
create_blockage -region $corridor -max_density 30

# forwarded bus pins under their partitions
# Each bus net stays a straight wire from partition pin to port, with no port buffer,
# because the window at the pins is set inside the partition.
foreach inst [instances_of ffe_half] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match {dac_data*} [[$iterm getMTerm] getName]] &&
            [[$iterm getMTerm] getName] ne "fwd_clk"} {
            continue
        }
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        foreach bterm [$net getBTerms] {
            place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0.1] -pin_size {0.024 0.2}
        }
        $net setDoNotTouch 1
    }
}

# core_clk at the notch's inner corner, entering the corridor from above
# The router takes the notch for an obstruction on every layer, and a pin that touches its edge
# is a short, so the pin stops 0.1 um below the notch floor.
set x [expr {ceil(($notch_x + 0.5 - 0.012) / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $x [expr {$notch_y - 0.2}]] -pin_size {0.024 0.2}

# every other port on the left edge, top down, capture pins beside the capture memories
set left_ports {}
foreach interface {
    {cap_clk cap_valid cap_data* cap_rst_n}
    {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
    {core_rst_n scan_en scan_in* scan_out*}
} {
    foreach pattern $interface {
        set names {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                regexp {\[(\d+)\]} [$bterm getName] -> bit
                lappend names [list [expr {[info exists bit] ? $bit : 0}] [$bterm getName]]
                unset -nocomplain bit
            }
        }
        foreach entry [lsort -integer -index 0 $names] {
            lappend left_ports [lindex $entry 1]
        }
    }
    lappend left_ports ""
}
set y [expr {floor(($macro_column_bottom - 2.0) / 0.048) * 0.048 + 0.012}]
foreach name $left_ports {
    if {$name eq ""} {
        set y [expr {$y - 1.536}]
        continue
    }
    place_pin -pin_name $name -layer M4 -location [list 0.1 $y] -pin_size {0.2 0.024}
    set y [expr {$y - 0.48}]
}
if {$y < $band_top} {
    error "left edge ports run down to $y um, into the partition band"
}

# scan flops
# Each plain flop is rebuilt as its scan twin under the same name. The synchronizer stages keep
# their plain cells and stay out of the chains.
source $::env(FLOW_COMMON)/scan.tcl
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [string match $::env(SYNC_REGISTERS) [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan flops: $swapped"
