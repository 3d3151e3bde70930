# ==============================================================================
# finish.tcl: final database, netlist, parasitics and rule check
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 5_eco 1
flow_hook before_finish

check_placement -verbose
global_connect
check_supplies
check_macros
check_pin_edges
drt::check_drc -output_file $build/final.drc.rpt

save_stage final
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
lassign [report_stage final] setup tns hold slvt
if {$slvt > $flow(slvt_limit)} {
    error [format "finish: SLVT share %.2f%% over the %.1f%% that the Vt plan allows" $slvt $flow(slvt_limit)]
}
report_clock_latency -scenes ss -digits 1
report_design_area
flow_hook after_finish
