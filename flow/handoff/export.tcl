read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]

# netlist without fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/$design.v

# parasitics
# Via resistances are the ones that the flow stored in the database from the platform's setRC.tcl.
# That script is not sourced again: without Liberty read, its kilohm values would be taken as ohms.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [regexp {^V[1-8]$} [$layer getName]] && [$layer getResistance] <= 0} {
        error "via layer [$layer getName] has no resistance"
    }
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The rules hold one model, so every corner's file carries the same values.
foreach corner $::env(CORNERS) {
    write_spef $::env(OUT_DIR)/${design}_$corner.spef
}
