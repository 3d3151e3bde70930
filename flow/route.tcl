# ==============================================================================
# route.tcl: global route, fillers, detailed route and extraction
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 3_cts 1
flow_hook before_route

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The lower layers lose capacity to pin access and the grid's via stacks
foreach {layer adjustment} $flow(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $flow(congestion_iterations) \
    -congestion_report_file $build/4_route.congestion.rpt -verbose
write_guides $build/4_route.guide

estimate_parasitics -global_routing
report_stage 4_global_route
repair_timing -setup -setup_margin $flow(setup_margin_route)
set_dont_use $flow(fast_buffers)
repair_timing -hold -hold_margin $flow(hold_margin)
unset_dont_use $flow(fast_buffers)
set_dont_use $flow(dont_use)
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $build/4_route.antenna_global.rpt

# Fillers go in ahead of the detailed route, so the router sees them
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -output_drc $build/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $build/4_route.antenna.rpt]
if {$antennas} {
    puts "route: $antennas antenna violations after the route, repairing"
    repair_antennas
    detailed_route -output_drc $build/4_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
global_connect
check_supplies
save_stage 4_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 4_route
report_clock_latency -scenes ss -digits 1
flow_hook after_route
