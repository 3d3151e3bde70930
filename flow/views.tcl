# ==============================================================================
# views.tcl: abstract, parasitics and one corner's timing model
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS)
set view  $::env(VIEW)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$flow(macro_master).lef

if {$view eq "abstract"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/kazbek_sru.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/kazbek_sru.spef
} else {
    # One corner alone in the session
    set corner [string toupper $view]
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_sdc $views/kazbek_sru.sdc
    set_propagated_clock [all_clocks]
    set_layer_parasitics
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_timing_model -library_name kazbek_sru_$view -cell_name kazbek_sru $views/kazbek_sru_$view.lib
}
