# the ECO's nets routed with every other wire held
# Read from the DEF, every net that the ECO left alone becomes special, its wires and vias special
# shapes, so that the router takes them as fixed and routes the changed nets around them.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
}
close $file

set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "nets held: $held, nets to route: [dict size $changed]"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
