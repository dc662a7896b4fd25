source [file dirname [file normalize [info script]]]/../txffe/post_global_place.tcl
source $::env(FLOW_COMMON)/spares.tcl
