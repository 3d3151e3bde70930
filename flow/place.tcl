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

# The drain's read registers gather beside the south banks' pin edges, where
# each half of the south band meets four banks' read data. Global routing
# overflowed there, so the cells keep a lower density beside those pin edges
# during global placement. Taps and row ends stand under the blockages, so
# they go before legalization.
set channels {}
set core [$block getCoreArea]
set width  [expr {int($flow(read_channel_width) * $dbu)}]
set height [expr {int($flow(read_channel_height) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    if {![regexp {u_bank(\d+)} [$inst getName] found index] || $index ni $flow(south_banks)} continue
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    if {$pin_x > [$box xCenter]} {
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
if {[llength $channels] != [llength $flow(south_banks)]} { error "place: [llength $channels] read channels" }

# The drain's two halves meet above the south pair, where the queue control
# and the write data of the pair cross between them. Global routing ran out
# of horizontal tracks there, so the band above the pair keeps a lower
# density during global placement as well.
if {[llength $flow(pair_channel)]} {
    lassign $flow(pair_channel) band_height band_density
    set pair_x1 [$core xMax]
    set pair_x2 [$core xMin]
    set pair_top [$core yMin]
    foreach inst [$block getInsts] {
        if {![regexp {u_bank(\d+)} [$inst getName] found index] || $index ni $flow(south_banks)} continue
        set box [$inst getBBox]
        set pair_x1 [expr {min($pair_x1, [$box xMin])}]
        set pair_x2 [expr {max($pair_x2, [$box xMax])}]
        set pair_top [expr {max($pair_top, [$box yMax])}]
    }
    set blockage [odb::dbBlockage_create $block $pair_x1 $pair_top $pair_x2 \
        [expr {$pair_top + int($band_height * $dbu)}]]
    $blockage setMaxDensity [expr {$band_density * 100}]
    lappend channels $blockage
}

# First placement, then the spare islands, then the chains by location
global_placement -timing_driven -density $flow(place_density)
insert_spare_islands
stitch_scan_chains $build/scan_chains.txt
protect_spares

# The carry registers feed their own add and select every cycle, and the
# tree spread them over 67 um and several leaves. A region around their
# first places holds them on a few leaves.
set sum_x 0
set sum_y 0
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $flow(carry_registers) {
        if {[string match $pattern $name] && [string match SDF* [[$inst getMaster] getName]]} {
            lappend members $inst
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            break
        }
    }
}
if {[llength $members] < 60} { error "place: [llength $members] carry registers found" }
lassign $flow(carry_region) region_width region_height
set center_x [expr {$sum_x / [llength $members]}]
set center_y [expr {$sum_y / [llength $members]}]
set half_width  [expr {int($region_width * $dbu / 2)}]
set half_height [expr {int($region_height * $dbu / 2)}]
set region [odb::dbRegion_create $block carry_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$center_x - $half_width}] [expr {$center_y - $half_height}] \
    [expr {$center_x + $half_width}] [expr {$center_y + $half_height}]
set group [odb::dbGroup_create $region carry_registers]
foreach inst $members { $group addInst $inst }
puts [format "place: %d carry registers held in %.1f x %.1f um at (%.1f, %.1f)" [llength $members] \
    $region_width $region_height [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]

global_placement -timing_driven -incremental -density $flow(place_density)
foreach blockage $channels {
    odb::dbBlockage_destroy $blockage
}

# The drain's ready pin selects the next value of 520 registers by the south
# edge, in both polarities. Synthesis buffers it without regard to place, so
# its buffers are removed and each polarity gets a tree from the placed
# loads: leaf buffers on runs of neighbouring loads, and branch buffers on
# runs of leaves. The inverters stay on the port buffer's net.
set ready_net [[$block findBTerm $flow(ready_port)] getNet]
set port_buffer {}
foreach iterm [$ready_net getITerms] {
    if {[$iterm isInputSignal]} { lappend port_buffer [$iterm getInst] }
}
if {[llength $port_buffer] != 1} { error "place: $flow(ready_port) drives [llength $port_buffer] cells, its port buffer expected" }
set ready_net [[$port_buffer findITerm Y] getNet]

proc ready_drives {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

while 1 {
    set nets [list $ready_net]
    foreach inverter [ready_drives $ready_net INV*] { lappend nets [[$inverter findITerm Y] getNet] }
    set buffers {}
    foreach net $nets {
        foreach buffer [ready_drives $net BUF*] { lappend buffers [$buffer getName] }
    }
    if {![llength $buffers]} break
    remove_buffers {*}$buffers
}

proc ready_level {net master fanout name} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [string match INV* [[[$iterm getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} { error "place: no timing pin for [[$iterm getInst] getName]" }
        lappend loads [list $x $y $pin]
    }
    # An inverter whose loads are all inverters leaves nothing to buffer here
    if {![llength $loads]} { return 0 }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set run [lrange $loads $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $run {
            lassign $load x y pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins $pin
        }
        set location [list [expr {$sum_x / double([llength $run]) / $dbu}] [expr {$sum_y / double([llength $run]) / $dbu}]]
        insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name ${name}_buffer -net_name ${name}_net
        incr count
    }
    return $count
}

set nets [list $ready_net]
foreach inverter [ready_drives $ready_net INV*] { lappend nets [[$inverter findITerm Y] getNet] }
foreach net $nets {
    set loads [llength [$net getITerms]]
    set leaves   [ready_level $net $flow(ready_leaf_buffer) $flow(ready_leaf_fanout) ready_leaf]
    set branches [ready_level $net $flow(ready_branch_buffer) $flow(ready_branch_fanout) ready_branch]
    puts "place: [$net getName] of $flow(ready_port) takes $branches branch and $leaves leaf buffers for [expr {$loads - 1}] loads"
}

# Design rules, then setup on estimated wires
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $flow(setup_margin_place)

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
