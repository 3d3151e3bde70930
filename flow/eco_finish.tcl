# ==============================================================================
# eco_finish.tcl: final database of the ECO, netlist, parasitics and checks
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 3_repair 1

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
read_mode_constraints func $::env(SDC_FILE)
report_stage final
report_clock_latency -scenes ss -digits 1
report_design_area
