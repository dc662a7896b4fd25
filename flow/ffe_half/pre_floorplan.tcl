source $::env(FLOW_COMMON)/scan.tcl

# forwarded clock cells
set_dont_touch [get_cells {u_fwd.u_fwd_icg.u_icg u_fwd.u_fwd_inv*}]

# The core is sized from the area after the scan swap, so that the placed cells fill the
# utilization that the configuration gives.
set area 0
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan [[ord::get_db] findMaster $twin]
        set added [expr {$added + ([$scan getWidth] - [$master getWidth]) * [$master getHeight]}]
    }
}
# A configuration that gives the die and core as boxes (DIE_AREA, CORE_AREA) keeps them as given.
puts [format "cell area %.1f um2 before the scan swap, %.1f um2 after it" \
    [expr {$area / 1e6}] [expr {($area + $added) / 1e6}]]
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) ne ""} {
    set ::env(CORE_UTILIZATION) [expr {$::env(CORE_UTILIZATION) * double($area) / ($area + $added)}]
    puts "core utilization before the scan swap: $::env(CORE_UTILIZATION)"
}
