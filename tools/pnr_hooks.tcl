# ==============================================================================
# pnr_hooks.tcl: router-specific steps called from the layout stages
# ==============================================================================

# The layout stages call hook_NAME where one is defined, and use only
# OpenROAD commands themselves. These add the router's own path reports.

proc failing_paths {stage} {
    report_failing_paths -format tsv -slack_max 20 -max_count 200 -file $::build/$stage.failing.tsv
}

proc hook_after_place {} { failing_paths 2_place }
proc hook_after_cts   {} { failing_paths 3_cts }
proc hook_after_route {} { failing_paths 4_route }
proc hook_after_eco   {} { failing_paths 5_eco }

# Repair of a routed design on extracted wires, with its own routing, for the
# ECO stages. Nets marked do-not-touch keep their cells and wires.
proc hook_routed_repair {} {
    repair_routed_timing -setup_margin $::flow(setup_margin) -hold_margin $::flow(hold_margin) \
        -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
}

# Design rule repair alone on the routed design, with its own routing, for
# nets that case analysis hides from the timing repair
proc hook_routed_design_repair {} {
    repair_routed_timing -skip_hold -setup_margin 0 \
        -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
}
