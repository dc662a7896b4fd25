source $::env(FFE_HALF_DIR)/post_global_place.tcl
source $::env(FLOW_COMMON)/spares.tcl
