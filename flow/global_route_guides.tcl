# ==============================================================================
# global_route_guides.tcl: global route of a tree-stage database, as guides
# ==============================================================================

# The route stage writes its guides after the tree's repairs. This routes a
# stored tree-stage database alone, release 2.1's for one, so that its map at
# global route can stand beside a later layout's.
source [file join [file dirname [info script]] common.tcl]

set build $::env(GUIDES_LAYOUT)
load_stage 3_cts 1

foreach {layer adjustment} $flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $flow(congestion_iterations) -verbose
write_guides $::env(GUIDES_FILE)
