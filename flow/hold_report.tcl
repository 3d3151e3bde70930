# ==============================================================================
# hold_report.tcl: worst FF hold of one mode, inside and at ports
# ==============================================================================

# The report runs in the plain timer on the DEF and reads the layout as the
# sign-off timing does. In the router's session the port budgets of the SDC
# take their reference register by another way, and its own extraction is
# not the written SPEF, which together read input paths 0.5 ps better.
source [file join [file dirname [info script]] settings.tcl]
foreach overlay {LEVEL_SETTINGS FLOW_SETTINGS} {
    if {[info exists ::env($overlay)]} {
        foreach file $::env($overlay) { source $file }
    }
}

set platform   $::env(PLATFORM_DIR)
set build      $::env(FLOW_BUILD)
set sequential $::env(HOLD_SEQUENTIAL_LIBERTY)
set mode       $::env(HOLD_MODE)
set report     $build/final.hold_$mode.rpt
set sdc        [expr {$mode eq "shift" ? $::env(SHIFT_SDC_FILE) : $::env(SDC_FILE)}]

# ------------------------------------------------------------------------------
# FF corner
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$flow(macro_master).lef

# Shift holds the clock gates open, and the kit's gates then pass no rising
# edge in this timer, so the sequential cells come from the mended copy
foreach flavour $flow(vt_flavours) {
    set vt [expr {$flavour eq "R" ? "RVT" : ($flavour eq "L" ? "LVT" : "SLVT")}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $sequential/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$flow(macro_master).lib

read_def $build/final.def

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The platform's RC file gives the cut layers their via resistance, which the
# LEF lacks and sign-off sets before it extracts
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build/final.hold_$mode.spef
write_spef $spef
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets take their reference register from the propagated clock
# arrivals as the SDC is read, so it is read after the parasitics. The SPEF is
# read again because the arrivals fix each net's reduced model before the
# constraints are complete.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Worst slack by path class
# ------------------------------------------------------------------------------
proc worst_hold {args} {
    set paths [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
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
