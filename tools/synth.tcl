# ============================================================================
# synth.tcl  Synthesis of the flat macro at the slow corner
# ============================================================================

# Arguments: name=value settings, then the RTL files
set settings [dict create top kazbek_sru sdc "" out build/synth threads 4 parameters "" include ""]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out/reports

set_thread_count [dict get $settings threads]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
foreach library $libraries {
    read_liberty $library
}

# Cells without a scan twin are barred: the Q-output DFFHQx4, the falling-edge
# flops, the flop with asynchronous set and reset, and latches. Scan flops
# come in by swap after the floorplan.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF*}

# The weakest cells (xp sizes) are barred as in the kit's own flow set-up,
# whose stock blocks set the baseline of the layout rule checks.
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# Synthesis maps to LVT and RVT. SLVT comes in only where timing repair after
# placement still finds a failing path, so that leakage stays small.
set_dont_use {*_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and store its polarity, so the sign-off
# comparison with the RTL and the equivalence checker can follow each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ctl_rst_n}

set options {}
foreach assignment [dict get $settings parameters] {
    lappend options -parameter $assignment
}
foreach folder [dict get $settings include] {
    lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$sources

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/$top.v
report_results              > $out/reports/results.txt
report_cell_usage           > $out/reports/cells.txt
report_design_area          > $out/reports/area.txt
report_wns -max             > $out/reports/wns.txt
report_tns -max             > $out/reports/tns.txt
report_checks -path_count 20 -group_path_count 5 > $out/reports/paths.txt
report_estimate -path_count 10 > $out/reports/estimate.txt
