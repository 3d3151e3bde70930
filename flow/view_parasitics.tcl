# ==============================================================================
# view_parasitics.tcl: parasitics of the final layout for the views
# ==============================================================================

# The views are timed on the extraction that sign-off and the insertion delay
# check make, so that the models and the hand-off budgets carry their delays.
source [file join [file dirname [info script]] settings.tcl]
foreach overlay {LEVEL_SETTINGS FLOW_SETTINGS} {
    if {[info exists ::env($overlay)]} {
        foreach file $::env($overlay) { source $file }
    }
}
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$flow(macro_master).lef
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
