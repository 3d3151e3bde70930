# ==============================================================================
# clock_latency.tcl: latency of the clk pin to its latest sink, one corner
# ==============================================================================

# The processor balances its spine to the latency that the hand-off models
# carry: the latest clock arrival at a sink from an ideal edge at the clk pin,
# with no driving cell and no derate, on extracted wires. This repeats it on
# any routed stage, one corner alone in the session, so that a trim of the
# root can be judged without writing the views.
source [file join [file dirname [info script]] common.tcl]

set stage  $::env(LATENCY_STAGE)
set corner $::env(LATENCY_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$flow(macro_master).lef
foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
}
read_db $build/$stage.odb
set ::clock_tree_built 1

# Constraints without the driving cells
set handle [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { lappend kept $line }
}
close $handle
set sdc $build/$stage.latency.$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

read_spef $::env(LATENCY_SPEF)

# Latest and mean rising clock arrival at the register and bank clock pins
set arrivals {}
set latest -1e30
set latest_pin {}
foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    lappend arrivals $arrival
}
if {![llength $arrivals]} { error "clock_latency: no clock arrival at a register" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock_latency: %s %s mean %.1f ps, latest %.1f ps at %s, %d clock pins" \
    $stage $corner $mean $latest $latest_pin [llength $arrivals]]
puts [format "FIGURE clock_latency_%s_ps %.1f" $corner $latest]
