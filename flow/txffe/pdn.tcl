set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_y [expr {[[$block getCoreArea] yMin] / $dbu}]

# partition M6 straps
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ffe_half"} {
        set partition $inst
        break
    }
}
set part_y [expr {[[$partition getBBox] yMin] / $dbu}]
foreach mterm [[$partition getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
        continue
    }
    set bottoms {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend bottoms [$box yMin]
                set m6_width [expr {([$box yMax] - [$box yMin]) / $dbu}]
            }
        }
    }
    set bottoms [lsort -integer -unique $bottoms]
    set strap_y($type) [expr {$part_y + [lindex $bottoms 0] / $dbu}]
    set m6_pitch [expr {([lindex $bottoms 1] - [lindex $bottoms 0]) / $dbu}]
}

# keep-out under the notch floor
# Wide M8 straps need 1 um of spacing, and the router counts the notch as metal. An M8 strap
# that ends closer than that to the notch floor is cut back over the whole notch width.
lassign [lrange $::env(DIE_AREA) 2 7] die_w - - - notch_x notch_y
set m8 [[[ord::get_db] getTech] findLayer M8]
odb::dbObstruction_create $block $m8 [expr {round($notch_x * $dbu)}] [expr {round(($notch_y - 1.0) * $dbu)}] \
    [expr {round($die_w * $dbu)}] [expr {round($notch_y * $dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps as in the partition
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -pitch 4.32 -offset 1.08

# M6 on the partition strap positions
set first [expr {$strap_y(POWER) < $strap_y(GROUND) ? "POWER" : "GROUND"}]
set m6_offset [expr {fmod(min($strap_y(POWER), $strap_y(GROUND)) + $m6_width / 2 - $core_y, $m6_pitch)}]
set m6_spacing [expr {abs($strap_y(POWER) - $strap_y(GROUND)) - $m6_width}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_offset -starts_with $first

# mesh
# Every M6 strap gets an M8 strap of its net centred over it, so that the partition pins meet
# the mesh on one set of y values. Straps across the die need 1 um of spacing on M8, which
# limits their width. M6 and M8 meet through narrow M7 straps, because a via stack along a
# whole overlap leaves an M7 bar wider than the 0.64 um that M7 allows across.
set m6_gap [expr {$m6_spacing + $m6_width}]
set m8_width [expr {min(1.0, min($m6_gap, $m6_pitch - $m6_gap) - 1.0)}]
# The M7 pitch divides the partition pitch, so that every partition sees the same straps, and
# they stand clear of the partition edges, where their M6 landings came 41 nm from the
# partition's own M6.
set m7_pitch [expr {$::env(PARTITION_PITCH) / 6.0}]
set m7_first [expr {$::env(PARTITION_FIRST_X) + $m7_pitch / 4}]
set m7_offset [expr {fmod($m7_first - [[$block getCoreArea] xMin] / $dbu, $m7_pitch) - 0.272}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m6_gap - $m8_width}] \
    -pitch $m6_pitch -offset $m6_offset -starts_with $first
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM pins on M4
define_pdn_grid -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} -name sram \
    -voltage_domains CORE -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions: their M6 pins under the M7 straps
define_pdn_grid -macro -cells ffe_half -name partition -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
