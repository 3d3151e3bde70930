# ==============================================================================
# common.tcl: libraries, design loading and shared checks
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
foreach overlay {LEVEL_SETTINGS FLOW_SETTINGS} {
    if {[info exists ::env($overlay)]} {
        foreach file $::env($overlay) { source $file }
    }
}

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set_thread_count $flow(threads)

# Tool hooks
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
proc flow_hook {name} {
    if {[info commands ::hook_$name] ne ""} {
        ::hook_$name
    }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
proc corner_libraries {corner} {
    global platform flow
    set folder $platform/lib/NLDM
    set files {}
    foreach flavour $flow(vt_flavours) {
        set vt [expr {$flavour eq "R" ? "RVT" : ($flavour eq "L" ? "LVT" : "SLVT")}]
        lappend files $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macro has a typical view only, so it serves both corners
    lappend files $folder/$flow(macro_master).lib
    return $files
}

proc read_libraries {} {
    global platform flow
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flow(vt_flavours) {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$flow(macro_master).lef

    foreach file [lsort -unique [concat [corner_libraries SS] [corner_libraries FF]]] {
        read_liberty $file
    }
}

# Constraints of a mode, stopped on any that match nothing
proc read_mode_constraints {mode file} {
    with_output_to_variable text { read_sdc -mode $mode $file }
    puts -nonewline $text
    set unmatched [regexp -all -inline -line {^.*(not found|does nothing|matches nothing).*$} $text]
    if {[llength $unmatched]} {
        error "read_constraints: $file has constraints that match nothing"
    }
}

# Functional mode only, setup at SS and hold at FF. Scan flops keep their SI
# checks under scan_en = 0, so hold on the shift paths is repaired here too.
# The shift mode stays out of the session because the port budget helper
# would take its reference register from that mode's tree as well.
proc read_constraints {{scenes 1}} {
    read_mode_constraints func $::env(SDC_FILE)
    if {$scenes} {
        define_scene ss -mode func -liberty [corner_libraries SS]
        define_scene ff -mode func -liberty [corner_libraries FF]
    }
    flow_hook after_constraints
}

proc set_layer_parasitics {} {
    global platform flow
    source $platform/setRC.tcl
    # M8 and M9 carry only the grid and have no values in the platform
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_wire_rc -clock -layer $flow(clock_wire_layer)
}

# Stage databases after the floorplan
# Stages behind the tree time propagated clocks, and port budgets count from
# the registers' mean clock arrival.
proc load_stage {name {tree_built 0}} {
    global build flow
    read_libraries
    read_db $build/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_layer_parasitics
    set_dont_use $flow(dont_use)
    set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
}

proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc report_stage {name} {
    global build
    set report $build/$name.timing.rpt
    report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report
    report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded \
        -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    set setup [worst_slack -max -scene ss]
    set hold  [worst_slack -min -scene ff]
    set tns   [total_negative_slack -max -scene ss]
    lassign [slvt_share] slvt cells
    puts [format "stage %s: worst setup %.1f ps, tns %.1f ps, worst hold %.1f ps, SLVT %.2f%% of %d cells" \
        $name $setup $tns $hold $slvt $cells]
    return [list $setup $tns $hold $slvt]
}

# SLVT share of the logic cells, without fill, taps and decaps
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    }
    return [list [expr {$cells ? 100.0 * $slvt / $cells : 0.0}] $cells]
}
