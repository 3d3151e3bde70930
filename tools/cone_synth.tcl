# ============================================================================
# cone_synth.tcl  Synthesis of a change cone from spare cell kinds
# ============================================================================

# Arguments: name=value settings (top, out, cells), then the RTL files
set settings [dict create top change_cone out build/cone cells ""]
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
file mkdir $out

set_thread_count 1

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source [file dirname [info script]]/libraries.tcl
foreach library $libraries {
    read_liberty $library
}

# Only the gate kinds that a spare island holds
set_dont_use {*}
unset_dont_use [dict get $settings cells]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

set_port_buffer -none
read_rtl -top $top {*}$sources
synthesize -goal area

write_netlist -noattr $out/$top.v
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
