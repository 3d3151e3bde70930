# ==============================================================================
# floorplan.tcl: outline, banks, pins, taps, grid and scan flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] checks.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $flow(top)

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
# Bank plans, by level:
#   south_pair       columns of three flush with the west and east edges, from
#                    the north edge down, and banks 3 and 7 back to back in the
#                    middle of the south edge (release 3.0)
#   columns_of_four  banks 0 to 3 and 4 to 7 in columns flush with the west and
#                    east edges and with the south edge, banks 0 and 4 on top
#   south_pairs      columns of two at the south ends of the west and east
#                    edges, and banks 2 and 3, and 6 and 7, back to back in
#                    the west and east halves of the south edge
# Pin edges face the centre or, in a back-to-back pair, away from each other.
# No bank is turned: its M4 supply bars reach the grid only through the
# vertical M5 straps.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_width  [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]

# Bank origins sit on a multiple of the row and M4 track pitches (2.16 um)
# in y, so every pin of the banks lies on an M4 track and rows stay whole.
set grid 2.16
set bank_pitch [expr {ceil(($bank_height + $flow(bank_gap)) / $grid) * $grid}]
set top [expr {floor(($margin + $core_height - $bank_height) / $grid + 1e-6) * $grid}]
set south [expr {ceil($margin / $grid - 1e-6) * $grid}]
set west_x $margin
set east_x [expr {$margin + $core_width - $bank_width}]
proc site_x {x} {
    global site_width
    expr {round($x / $site_width) * $site_width}
}

set places {}
switch $flow(bank_plan) {
    south_pair {
        set middle_x [expr {$margin + [site_x [expr {$core_width / 2 - $bank_width}]]}]
        foreach index {0 1 2} {
            dict set places $index [list $west_x [expr {$top - $index * $bank_pitch}] MY]
            dict set places [expr {$index + 4}] [list $east_x [expr {$top - $index * $bank_pitch}] R0]
        }
        dict set places 3 [list $middle_x $south R0]
        dict set places 7 [list [expr {$middle_x + $bank_width}] $south MY]
    }
    columns_of_four {
        foreach index {0 1 2 3} {
            set y [expr {$south + (3 - $index) * $bank_pitch}]
            dict set places $index [list $west_x $y MY]
            dict set places [expr {$index + 4}] [list $east_x $y R0]
        }
    }
    south_pairs {
        # Pin edges face each other across three channels of equal width:
        # banks 1 and 2, 3 and 6, and 7 and 5.
        foreach index {0 1} {
            set y [expr {$south + (1 - $index) * $bank_pitch}]
            dict set places $index [list $west_x $y MY]
            dict set places [expr {$index + 4}] [list $east_x $y R0]
        }
        set channel [expr {($core_width - 6 * $bank_width - 2 * $flow(pair_gap)) / 3}]
        set x [expr {$west_x + [site_x [expr {$bank_width + $channel}]]}]
        dict set places 2 [list $x $south R0]
        dict set places 3 [list [expr {$x + $bank_width + $flow(pair_gap)}] $south MY]
        set x [expr {$east_x - [site_x [expr {2 * $bank_width + $flow(pair_gap) + $channel}]]}]
        dict set places 6 [list $x $south R0]
        dict set places 7 [list [expr {$x + $bank_width + $flow(pair_gap)}] $south MY]
    }
    default {
        error "floorplan: unknown bank plan $flow(bank_plan)"
    }
}

foreach inst $banks index {0 1 2 3 4 5 6 7} {
    lassign [dict get $places $index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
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
set west_pitch $flow(west_pin_pitch)
set die_middle [expr {$die_height / 2}]

# West pins go on M6 tracks one by one, because the pin placer keeps pins off
# the bank columns on every layer while M6 passes over their M4 obstruction.
proc west_track {y} {
    expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}
}
proc port_bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Control group, clock at mid-height, write channel above, read channel below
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
set clock_y [west_track $die_middle]
set control_top [expr {$clock_y + [lsearch $control clk] * $west_pitch}]
set west_places {}
set y $control_top
foreach port $control {
    lappend west_places $port $y
    set y [expr {$y - $west_pitch}]
}
set control_bottom [expr {$y + $west_pitch}]

# Scan pairs at the middle of their bands from the north. A pair that would
# come within two pitches of the control group or of the pair inside it moves
# out to that distance, so every pair keeps its band order.
set band [expr {$die_height / $flow(scan_chains)}]
set pairs {}
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    lappend pairs $chain [expr {$die_height - ($chain + 0.5) * $band}]
}
set north_pairs {}
set south_pairs {}
foreach {chain y} $pairs {
    if {$y >= $die_middle} {
        lappend north_pairs $chain $y
    } else {
        lappend south_pairs $chain $y
    }
}
set north_pairs [lsort -real -increasing -stride 2 -index 1 $north_pairs]
set south_pairs [lsort -real -decreasing -stride 2 -index 1 $south_pairs]
set limit $control_top
foreach {chain y} $north_pairs {
    set y [expr {max([west_track $y], $limit + 2 * $west_pitch + $west_pitch / 2)}]
    set in  [west_track [expr {$y + $west_pitch / 2}]]
    set out [expr {$in - $west_pitch}]
    lappend west_places "scan_in\[$chain\]" $in "scan_out\[$chain\]" $out
    set limit $in
}
set limit $control_bottom
foreach {chain y} $south_pairs {
    set y [expr {min([west_track $y], $limit - 2 * $west_pitch - $west_pitch / 2)}]
    set out [west_track [expr {$y - $west_pitch / 2}]]
    set in  [expr {$out + $west_pitch}]
    lappend west_places "scan_in\[$chain\]" $in "scan_out\[$chain\]" $out
    set limit $out
}
foreach {port y} $west_places {
    if {$y < $flow(corner_keepout) || $y > $die_height - $flow(corner_keepout)} {
        error "floorplan: west pin $port at $y um falls in a corner keep-out"
    }
    place_pin -pin_name $port -layer $west_layer -location [list 0 $y] -force_to_die_boundary
}

# North and south pins keep the order of release 2.1 along their edges. Their
# places, given for release 2.1's die width, are scaled to this die and moved
# onto M5 tracks at least two tracks apart, in order.
source [file join [file dirname [info script]] edge_pins.tcl]
lassign $flow(edge_pin_size) pin_width pin_height
set scale [expr {$die_width / $flow(edge_pin_die_width)}]
foreach edge {north south} {
    set entries {}
    foreach {port x} $edge_pins {
        if {[string match elem_* $port] == ($edge eq "north")} { lappend entries [list $port $x] }
    }
    set last -1e30
    foreach entry [lsort -real -index 1 $entries] {
        lassign $entry port x
        set track [expr {max(round(($x * $scale - 0.012) / 0.048), $last + 2)}]
        set last $track
        set x [expr {0.012 + $track * 0.048}]
        set y [expr {$edge eq "north" ? $die_height - $pin_height / 2 : $pin_height / 2}]
        if {$x < $flow(corner_keepout) || $x > $die_width - $flow(corner_keepout)} {
            error "floorplan: $edge pin $port at $x um falls in a corner keep-out"
        }
        place_pin -pin_name $port -layer $flow(pin_layer_edge) -location [list $x $y] -pin_size $flow(edge_pin_size)
        foreach pin [[$block findBTerm $port] getBPins] {
            $pin setPlacementStatus PLACED
        }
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
