# spare flops keep their cells and places once the tree is built
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

source $::env(FFE_HALF_DIR)/post_cts.tcl
source $::env(FLOW_COMMON)/recover_power.tcl
