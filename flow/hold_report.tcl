# ==============================================================================
# hold_report.tcl: worst FF hold of one mode, inside and at ports
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode   $::env(HOLD_MODE)
set stage  final
set report $build/$stage.hold_$mode.rpt
set sdc    [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]

# One mode and the FF corner alone in the session
read_libraries
read_db $build/$stage.odb
set ::clock_tree_built 1
read_mode_constraints $mode $sdc
define_scene ff -mode $mode -liberty [corner_libraries FF]
set_propagated_clock [all_clocks]
set_layer_parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The port budgets' reference pin is chosen when the constraints are read, so
# they are read again once the tree is extracted, as sign-off reads them
read_mode_constraints $mode $sdc

# ------------------------------------------------------------------------------
# Worst slack by path class
# ------------------------------------------------------------------------------
proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 -scenes ff {*}$args]
    if {![llength $paths]} { return "-" }
    format %.1f [get_property [lindex $paths 0] slack]
}

set inputs  [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]
set out [open $report w]
puts $out "clocks: [lsort [lmap clock [all_clocks] { get_name $clock }]]"
puts $out [format "%-22s %10s" "$mode paths" "hold (ps)"]
puts $out [format "%-22s %10s" "all" [worst_hold]]
puts $out [format "%-22s %10s" "register to register" [worst_hold -from [all_registers] -to [all_registers]]]
puts $out [format "%-22s %10s" "from input ports" [worst_hold -from $inputs]]
puts $out [format "%-22s %10s" "to output ports" [worst_hold -to $outputs]]

# Every class holds the hold target, which leaves room for flat timing
set worst [worst_hold]
if {$worst eq "-"} {
    puts $out "FAIL hold_report: no hold path found in $mode"
} elseif {$worst < $flow(hold_target)} {
    puts $out "FAIL hold_report: $mode hold $worst ps is under the $flow(hold_target) ps target"
} else {
    puts $out "PASS hold_report: $mode hold $worst ps, target $flow(hold_target) ps"
}
close $out
puts [exec cat $report]
if {![string match "*PASS hold_report*" [exec cat $report]]} { exit 1 }
