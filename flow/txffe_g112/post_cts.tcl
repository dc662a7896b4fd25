# spare flops keep their cells and places once the tree is built
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

source [file dirname [file normalize [info script]]]/../txffe/post_cts.tcl
