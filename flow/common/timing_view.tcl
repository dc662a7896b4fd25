# one corner a session, on the final layout
# The partition's constraints leave scan_en free in their views mode, and the top's in flow mode.
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "views"}]
set ::clock_tree_built 1
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name $::env(VIEW) $::env(LIBRARY)
