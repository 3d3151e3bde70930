# ==============================================================================
# floorplan.tcl: outline, banks, pins, taps, grid and scan flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design kazbek_sru

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set banks {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $flow(macro_master)} {
        lappend banks $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $banks] != 8} { error "floorplan: [llength $banks] banks of $flow(macro_master), 8 expected" }

set row_height 0.27
set site_width 0.054
if {$flow(core_width) ne "" && $flow(core_height) ne ""} {
    set core_width  $flow(core_width)
    set core_height $flow(core_height)
} else {
    set core_area   [expr {($cell_area + $macro_area) / $flow(utilization)}]
    set core_height [expr {sqrt($core_area * $flow(aspect))}]
    set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
    set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "floorplan: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_height / $core_width}]]

# Scan flops go in before the constraints, so these see the final cells
swap_scan_flops

# A margin of one row keeps the rails and their vias at the core edge inside the die
set margin $flow(core_margin)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

read_constraints
set_layer_parasitics
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------
# Two columns of four, flush with the west and east edges, pin edges inward
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
# Bank origins sit on a multiple of the row and M4 track pitches (2.16 um),
# so every pin of the banks lies on an M4 track and rows stay whole.
set grid 2.16
set bank_pitch [expr {ceil(($bank_height + $flow(bank_gap)) / $grid) * $grid}]
set column_height [expr {3 * $bank_pitch + $bank_height}]
set bottom [expr {round(($margin + ($core_height - $column_height) / 2) / $grid) * $grid}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set slot [expr {$index % 4}]
    set y [expr {$bottom + (3 - $slot) * $bank_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$margin + $core_width - $bank_width}] $y] \
            -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f - %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
tapcell -distance $flow(tap_distance) -tapcell_master $flow(tap_master) -endcap_master $flow(tap_master) \
    -halo_width_x $flow(bank_halo) -halo_width_y $flow(bank_halo)

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
build_power_grid

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set west_layer $flow(pin_layer_west)
set middle [expr {$die_height / 2}]

# West pins are placed one by one, because the placer keeps pins off the bank
# columns on every layer while M6 passes over their M4 obstruction.
proc place_west_pins {ports center pitch layer} {
    set y [expr {$center + ([llength $ports] - 1) * $pitch / 2.0}]
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Control block, clock at mid-height, write channel above, read channel below
set control {}
foreach pattern {axi_awvalid axi_awready axi_awaddr* axi_wvalid axi_wready axi_wdata* axi_wstrb* \
                 axi_bvalid axi_bready axi_bresp* irq ctl_phase rst_n} {
    lappend control {*}[port_bits $pattern]
}
lappend control clk
foreach pattern {ctl_rst_n test_mode scan_en axi_arvalid axi_arready axi_araddr* axi_rvalid axi_rready \
                 axi_rresp* axi_rdata*} {
    lappend control {*}[port_bits $pattern]
}
set clock_index [lsearch $control clk]
set center [expr {$middle + ($clock_index - ([llength $control] - 1) / 2.0) * $flow(west_pin_pitch)}]
place_west_pins $control $center $flow(west_pin_pitch) $west_layer

# Scan ports spread, so chain i meets its pins in band i from the north
set band [expr {$die_height / $flow(scan_chains)}]
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    set y [expr {$die_height - ($chain + 0.5) * $band}]
    if {abs($y - $middle) < $flow(control_span) / 2} {
        set y [expr {$y > $middle ? $middle + $flow(control_span) / 2 : $middle - $flow(control_span) / 2}]
        set y [expr {$y + ($chain - $flow(scan_chains) / 2) * 2 * $flow(west_pin_pitch)}]
    }
    place_west_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $y $flow(west_pin_pitch) $west_layer
}

# North and south pins keep their release 1.2 places, because the block is a
# drop-in for that release at the processor's top level. The pin placer would
# move them with every new netlist. They keep the status it gave them there.
source [file join [file dirname [info script]] edge_pins.tcl]
lassign $flow(edge_pin_size) pin_width pin_height
foreach {port x} $edge_pins {
    set y [expr {[string match elem_* $port] ? $die_height - $pin_height / 2 : $pin_height / 2}]
    place_pin -pin_name $port -layer $flow(pin_layer_edge) -location [list $x $y] -pin_size $flow(edge_pin_size)
    foreach pin [[$block findBTerm $port] getBPins] {
        $pin setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
check_macros
check_supplies
check_pin_edges
check_constraints

# Shift constraints read once for unmatched names; the mode gets no scene
read_mode_constraints shift $::env(SHIFT_SDC_FILE)
flow_hook after_floorplan
save_stage 1_floorplan
