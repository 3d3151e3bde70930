# ==============================================================================
# place.tcl: placement, scan chains and design repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
flow_hook before_place
set_opt_config -keep_port_buffers 1
keep_metal_ties

# Port buffers
buffer_ports

# The control clock gate stands near the clock pin, so the tree reaches it
# from the root and its leaves can be balanced with the core leaves.
set control_gate {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [trace_driver [[$inst findITerm SE] getNet]] kind port
        if {$kind eq "port" && [$port getName] eq "test_mode"} { lappend control_gate $inst }
    }
}
if {[llength $control_gate] != 1} { error "place: [llength $control_gate] clock gates on test_mode, one expected" }
set clock_pin [[$block findBTerm clk] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_x [expr {int($flow(control_gate_x) * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= [$clock_pin yMin] && [$box yMax] > [$clock_pin yMin] && [$box xMin] <= $gate_x && [$box xMax] > $gate_x} {
        set site [[$row getSite] getWidth]
        set x [expr {[$box xMin] + (($gate_x - [$box xMin]) / $site) * $site}]
        [lindex $control_gate 0] setOrient [$row getOrient]
        [lindex $control_gate 0] setLocation $x [$box yMin]
        [lindex $control_gate 0] setPlacementStatus FIRM
    }
}
if {[[lindex $control_gate 0] getPlacementStatus] ne "FIRM"} { error "place: no row for the control clock gate" }

# The drain's read multiplexers gather next to the south banks' pins, where
# every bank's read data meets the drain queue. Global routing overflowed
# there, so the cells keep a lower density beside those pin edges during
# global placement. Taps and row ends stand under the blockages, so they go
# before legalization.
set channels {}
set core [$block getCoreArea]
set width  [expr {int($flow(read_channel_width) * $dbu)}]
set height [expr {int($flow(read_channel_height) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] > $height} continue
    if {[$box xCenter] < [$core xCenter]} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + $width}]
    } else {
        set x1 [expr {[$box xMin] - $width}]
        set x2 [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$core yMin] $x2 [expr {[$core yMin] + $height}]]
    $blockage setMaxDensity [expr {$flow(read_channel_density) * 100}]
    lappend channels $blockage
}

# First placement, then the spare islands, then the chains by location
global_placement -timing_driven -density $flow(place_density)
insert_spare_islands
stitch_scan_chains $build/scan_chains.txt
protect_spares
global_placement -timing_driven -incremental -density $flow(place_density)
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}

# Design rules, then setup on estimated wires
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $flow(setup_margin)

detailed_placement
improve_placement
pair_metal_ties
check_placement -verbose

# Checks and results
global_connect
estimate_parasitics -placement
check_constraints
check_supplies
spare_report
report_stage 2_place
flow_hook after_place
save_stage 2_place
write_verilog $build/2_place.v
