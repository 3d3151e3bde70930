# ==============================================================================
# eco.tcl: last repairs on the routed database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 4_route 1
flow_hook before_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [report_stage 5_eco_before] setup tns hold

# Repair only what holds less than the setup margin or the hold target, on
# extracted wires, and route the changes
if {$setup < $flow(setup_margin) || $hold < $flow(hold_target)} {
    if {[info commands ::hook_routed_repair] eq ""} {
        error "eco: the router has no repair of a routed design"
    }
    hook_routed_repair
}

global_connect
check_supplies
save_stage 5_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_eco
flow_hook after_eco
