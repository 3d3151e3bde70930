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

# The case analysis on scan_en leaves the slews of its tree out of this
# session's checks, and the routed tree came out 15 ps over the 320 ps limit
# at some scan flops, so its design rules are repaired with the case taken off.
unset_case_analysis [get_ports scan_en]
with_output_to_variable slews { report_check_types -max_slew -max_capacitance -violators }
if {[string match *VIOLATED* $slews]} {
    if {[info commands ::hook_routed_design_repair] eq ""} {
        error "eco: the router has no design rule repair of a routed design"
    }
    hook_routed_design_repair
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    with_output_to_variable slews { report_check_types -max_slew -max_capacitance -violators }
    if {[string match *VIOLATED* $slews]} {
        error "eco: slew or capacitance limits still broken with scan_en free:\n$slews"
    }
}
set_case_analysis 0 [get_ports scan_en]

global_connect
check_supplies
save_stage 5_eco
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 5_eco
flow_hook after_eco
