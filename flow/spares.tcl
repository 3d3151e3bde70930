# ==============================================================================
# spares.tcl: spare cell islands and metal revision tie pairs
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Island settings
# ------------------------------------------------------------------------------
# The outer columns stand inset from the row ends, inside the bank pin channels.
# Two more islands stand among the control registers and two beside the west
# port buffers, where a change of the control port meets its pins, and up to
# two beside registers that the grid leaves out of reach.
set spare(columns)         6
set spare(rows)            9
set spare(channel_inset)   2.5
set spare(reach)           15.0
set spare(control_share)   0.25
set spare(gate_radius)     25.0
set spare(control_islands) 2
set spare(port_islands)    {irq {axi_rdata* axi_rvalid axi_bvalid axi_arready axi_awready axi_wready}}
set spare(search)          12.0
set spare(reach_islands)   2
# Gates are LVT, because a cell's Vt cannot change on metal alone and the
# control port's budgets at 1,600 ps leave little for a path built from
# spares. The RVT BUFx2 serves as a hold delay.
set spare(mix) {
    tie      TIELOx1_ASAP7_75t_L
    inv1     INVx1_ASAP7_75t_L
    inv4     INVx4_ASAP7_75t_L
    buf2     BUFx2_ASAP7_75t_R
    buf4     BUFx4_ASAP7_75t_L
    nand2_0  NAND2x1_ASAP7_75t_L
    nand2_1  NAND2x1_ASAP7_75t_L
    nor2_0   NOR2x1_ASAP7_75t_L
    nor2_1   NOR2x1_ASAP7_75t_L
    aoi22    AOI22x1_ASAP7_75t_L
    oai22    OAI22x1_ASAP7_75t_L
    xor2     XOR2x1_ASAP7_75t_L
    flop_0   SDFHx1_ASAP7_75t_L
    flop_1   SDFHx1_ASAP7_75t_L
}

proc spare_um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDefUnits]}
}

proc spare_distance {x1 y1 x2 y2} {
    expr {hypot($x1 - $x2, $y1 - $y2)}
}

proc spare_center_um {inst} {
    lassign [flop_center $inst] x y
    list [spare_um $x] [spare_um $y]
}

proc spare_is_register {master} {
    regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Walks the tree from the clk port through buffers, inverters and clock gates.
# Returns a dict: leaves {net driver gates}, registers {inst gates}, control
# (the clk_ctl gate, whose test enable is test_mode) and gates (every ICG).
proc spare_clock_tree {} {
    set block [ord::get_db_block]
    set control {}
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lappend gates $inst
        lassign [trace_driver [[$inst findITerm SE] getNet]] kind port
        if {$kind eq "port" && [$port getName] eq "test_mode"} { set control $inst }
    }
    if {$control eq ""} { error "spares: no clock gate with its test enable on test_mode" }

    set leaves {}
    set registers {}
    set stack [list [list [[$block findBTerm clk] getNet] {}]]
    set seen [dict create]
    while {[llength $stack]} {
        lassign [lindex $stack end] net path
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1

        set driver {}
        set flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                lappend stack [list [[$inst findITerm GCLK] getNet] [concat $path [list $inst]]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                lappend stack [list [[$inst findITerm Y] getNet] $path]
            } elseif {[spare_is_register $master] && $pin eq "CLK"} {
                lappend registers [list $inst $path]
                incr flops
            }
        }
        if {$flops && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lappend leaves [list $net $driver $path]
        }
    }
    dict create leaves $leaves registers $registers control $control gates $gates
}

# Domain of a gate path: clk, clk_ctl or gated
proc spare_path_domain {path control} {
    if {![llength $path]} { return clk }
    if {[llength $path] == 1 && [lindex $path 0] eq $control} { return clk_ctl }
    return gated
}

# Nearest ungated leaf of a domain: {net driver distance}
proc spare_nearest_leaf {tree domain x y} {
    set best {}
    set best_distance 1e30
    foreach leaf [dict get $tree leaves] {
        lassign $leaf net driver path
        if {[spare_path_domain $path [dict get $tree control]] ne $domain} continue
        lassign [spare_center_um $driver] dx dy
        set distance [spare_distance $x $y $dx $dy]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $net $driver $distance]
        }
    }
    if {$best eq ""} { error "spares: no ungated $domain leaf" }
    return $best
}

# ------------------------------------------------------------------------------
# Island sites
# ------------------------------------------------------------------------------
# Rows of the standard-cell area between the bank columns: the grid spans the
# row ends that occur most often, in base revision 3's number of columns and
# rows.
proc spare_sites {} {
    global spare
    set spans [dict create]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y [spare_um [$box yMin]]
        set x1 [spare_um [$box xMin]]
        set x2 [spare_um [$box xMax]]
        if {[dict exists $spans $y]} {
            lassign [dict get $spans $y] west east
            set x1 [expr {min($x1, $west)}]
            set x2 [expr {max($x2, $east)}]
        }
        dict set spans $y [list $x1 $x2]
    }
    set ylo [tcl::mathfunc::min {*}[dict keys $spans]]
    set yhi [expr {[tcl::mathfunc::max {*}[dict keys $spans]] + 0.27}]
    set rows $spare(rows)
    set columns $spare(columns)
    set row_pitch [expr {($yhi - $ylo) / $rows}]
    set banks [spare_bank_boxes]
    set area [spare_inner_core]

    # Each grid row spans the ends that the rows of its band have most often,
    # less the inset, and a point on a bank or its halo moves to the nearest
    # point off every bank
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        set low  [expr {$ylo + $row * $row_pitch}]
        set high [expr {$low + $row_pitch}]
        set starts [dict create]
        set ends [dict create]
        dict for {y span} $spans {
            if {$y < $low || $y >= $high} continue
            dict incr starts [lindex $span 0]
            dict incr ends [lindex $span 1]
        }
        set west [expr {[spare_most_common $starts 1] + $spare(channel_inset)}]
        set east [expr {[spare_most_common $ends -1] - $spare(channel_inset)}]
        set y [expr {($low + $high) / 2}]
        set column_pitch [expr {($east - $west) / ($columns - 1)}]
        for {set column 0} {$column < $columns} {incr column} {
            lappend sites [spare_off_banks [expr {$west + $column * $column_pitch}] $y $banks {*}$area]
        }
        puts [format "spares: grid row %d at %.2f um, %d columns from %.2f to %.2f um at %.2f um" \
            $row $y $columns $west $east $column_pitch]
    }
    return $sites
}

# Value counted most often, ties to the lowest (1) or the highest (-1)
proc spare_most_common {counts order} {
    set best {}
    set best_count 0
    foreach value [lsort -real [dict keys $counts]] {
        set count [dict get $counts $value]
        if {$count > $best_count || ($count == $best_count && $order < 0)} {
            set best $value
            set best_count $count
        }
    }
    return $best
}

# Core less the channel inset, in um
proc spare_inner_core {} {
    global spare
    set core [[ord::get_db_block] getCoreArea]
    set inset $spare(channel_inset)
    list [expr {[spare_um [$core xMin]] + $inset}] [expr {[spare_um [$core yMin]] + $inset}] \
        [expr {[spare_um [$core xMax]] - $inset}] [expr {[spare_um [$core yMax]] - $inset}]
}

# Banks with their halos in um
proc spare_bank_boxes {} {
    global flow
    set halo [expr {$flow(bank_halo)}]
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend banks [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
        }
    }
    return $banks
}

# Nearest point to x y off every bank box and inside the given area, which
# keeps it clear of the thin rows between a bank and the core edge
proc spare_off_banks {x y banks xlo ylo xhi yhi} {
    global flow
    set candidates [list [list 0 $x $y]]
    foreach box $banks {
        lassign $box bx0 by0 bx1 by1
        foreach point [list [list $bx0 $y] [list $bx1 $y] [list $x $by0] [list $x $by1]] {
            lassign $point px py
            lappend candidates [list [spare_distance $x $y $px $py] $px $py]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance px py
        set slack $flow(spare_area_slack)
        if {$px < $xlo - $slack || $px > $xhi + $slack || $py < $ylo - $slack || $py > $yhi + $slack} continue
        # A point on the line where two halos touch has no room either
        set inside 0
        set touching 0
        foreach box $banks {
            lassign $box bx0 by0 bx1 by1
            if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} { set inside 1 }
            if {$px > $bx0 - 1e-6 && $px < $bx1 + 1e-6 && $py > $by0 - 1e-6 && $py < $by1 + 1e-6} { incr touching }
        }
        if {!$inside && $touching < 2} { return [list $px $py] }
    }
    error "spares: no point off the banks near $x $y"
}

# Largest distance from a register to its nearest island. Global placement
# can leave a register over a bank, which legalization moves to its edge.
proc spare_register_reach {registers sites} {
    set worst 0
    set worst_name {}
    set banks [spare_bank_boxes]
    set core [[ord::get_db_block] getCoreArea]
    set area [spare_inner_core]
    foreach inst $registers {
        lassign [spare_off_banks {*}[spare_center_um $inst] $banks {*}$area] x y
        set nearest 1e30
        foreach site $sites {
            set nearest [expr {min($nearest, [spare_distance $x $y {*}$site])}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    list $worst $worst_name
}

# ------------------------------------------------------------------------------
# Scan enable and chains
# ------------------------------------------------------------------------------
# Nets of the scan_en buffer tree in true polarity, each with its load centres
proc spare_scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set stack [list [list [[$block findBTerm scan_en] getNet] 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net inverted
        set stack [lrange $stack 0 end-1]
        set points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend stack [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend stack [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                lappend points [spare_center_um $inst]
            }
        }
        if {!$inverted && [llength $points]} { lappend nets [list $net $points] }
    }
    return $nets
}

proc spare_nearest_enable {nets x y} {
    set best {}
    set best_distance 1e30
    foreach entry $nets {
        lassign $entry net points
        foreach point $points {
            set distance [spare_distance $x $y {*}$point]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

# Scan flops reached from a net through buffers and inverters
proc spare_scan_successors {net} {
    set found {}
    set stack [list $net]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend stack [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Flops of every chain in shift order, from the scan_in ports
proc spare_chains {} {
    global flow
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
        set flops {}
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while 1 {
            set next [spare_scan_successors $net]
            if {[llength $next] == 0} break
            if {[llength $next] > 1} { error "spares: chain $chain forks after [llength $flops] flops" }
            lappend flops [lindex $next 0]
            if {[llength $flops] > 100000} { error "spares: chain $chain loops" }
            set net [[[lindex $next 0] findITerm QN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

# ------------------------------------------------------------------------------
# Extra sites
# ------------------------------------------------------------------------------
# Control registers split at their median height, one island at the centre of
# each half
proc spare_control_sites {registers domain_of} {
    global spare
    set points {}
    foreach inst $registers {
        if {[dict get $domain_of $inst] eq "clk_ctl"} { lappend points [spare_center_um $inst] }
    }
    if {[llength $points] < $spare(control_islands)} { error "spares: [llength $points] control registers" }
    set points [lsort -real -index 1 $points]
    set size [expr {[llength $points] / $spare(control_islands)}]
    set sites {}
    for {set part 0} {$part < $spare(control_islands)} {incr part} {
        set group [lrange $points [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        lappend sites [list $x $y]
    }
    return $sites
}

# Centre of the buffers of each group of west ports
proc spare_port_sites {} {
    global spare
    set block [ord::get_db_block]
    set sites {}
    foreach group $spare(port_islands) {
        set points {}
        foreach pattern $group {
            foreach bterm [$block getBTerms] {
                if {![string match $pattern [$bterm getName]]} continue
                foreach iterm [[$bterm getNet] getITerms] {
                    set inst [$iterm getInst]
                    if {[regexp {^BUF} [[$inst getMaster] getName]]} { lappend points [spare_center_um $inst] }
                }
            }
        }
        if {![llength $points]} { error "spares: no port buffer on $group" }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        lappend sites [list $x $y]
    }
    return $sites
}

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------
# Rows by index from the lowest, each with its segments, and the spans that
# fixed cells, banks and bank halos take in it. Movable cells do not count:
# they are still at their global places, and the incremental placement and
# legalization that follow move them off the spares.
proc spare_rows {} {
    global flow
    set block [ord::get_db_block]
    set base 1e30
    set height 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set base [expr {min($base, [$box yMin])}]
        set height [$box dy]
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [expr {([$box yMin] - $base) / $height}] \
            [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMin]]
    }
    set halo [expr {round($flow(bank_halo) * [$block getDefUnits])}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        set first [expr {int(floor(([$box yMin] - $margin - $base) / double($height)))}]
        set last  [expr {int(ceil(([$box yMax] + $margin - $base) / double($height))) - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken $index [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
    }
    list $rows $taken $base $height
}

proc spare_free {rows taken index x1 x2} {
    if {![dict exists $rows $index]} { return 0 }
    set inside 0
    foreach segment [dict get $rows $index] {
        if {$x1 >= [lindex $segment 0] && $x2 <= [lindex $segment 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
    if {[dict exists $taken $index]} {
        foreach span [dict get $taken $index] {
            if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} { return 0 }
        }
    }
    return 1
}

# Cells in two rows, the first half of the mix on the lower row, left-aligned
# at the nearest free sites to x y; the cells are fixed there.
proc spare_place_island {grid_name cells x y} {
    global spare
    upvar $grid_name grid
    lassign $grid rows taken base height
    set units [[ord::get_db_block] getDefUnits]
    set total 0
    foreach inst $cells { incr total [[$inst getMaster] getWidth] }
    set lower {}
    set upper {}
    set width 0
    foreach inst $cells {
        if {$width < $total / 2} { lappend lower $inst } else { lappend upper $inst }
        incr width [[$inst getMaster] getWidth]
    }
    set lower_width [tcl::mathop::+ 0 {*}[lmap inst $lower { [$inst getMaster] getWidth }]]
    set upper_width [tcl::mathop::+ 0 {*}[lmap inst $upper { [$inst getMaster] getWidth }]]
    set target_x [expr {round($x * $units) - max($lower_width, $upper_width) / 2}]
    set target [expr {int(floor((round($y * $units) - $base) / double($height)))}]
    set reach [expr {round($spare(search) * $units)}]

    for {set step 0} {$step * $height <= $reach} {incr step} {
        foreach index [lsort -unique [list [expr {$target - $step}] [expr {$target + $step}]]] {
            if {![dict exists $rows $index] || ![dict exists $rows [expr {$index + 1}]]} continue
            set site [lindex [dict get $rows $index] 0 3]
            set snapped [expr {($target_x / $site) * $site}]
            for {set offset 0} {$offset <= $reach} {incr offset $site} {
                foreach x1 [lsort -unique [list [expr {$snapped - $offset}] [expr {$snapped + $offset}]]] {
                    if {![spare_free $rows $taken $index $x1 [expr {$x1 + $lower_width}]]} continue
                    if {![spare_free $rows $taken [expr {$index + 1}] $x1 [expr {$x1 + $upper_width}]]} continue
                    foreach group [list $lower $upper] row [list $index [expr {$index + 1}]] \
                            group_width [list $lower_width $upper_width] {
                        set cursor $x1
                        lassign [lindex [dict get $rows $row] 0] row_x1 row_x2 orient site row_y
                        foreach inst $group {
                            $inst setOrient $orient
                            $inst setLocation $cursor $row_y
                            $inst setPlacementStatus FIRM
                            incr cursor [[$inst getMaster] getWidth]
                        }
                        dict lappend taken $row [list $x1 [expr {$x1 + $group_width}]]
                    }
                    set grid [list $rows $taken $base $height]
                    return
                }
            }
        }
    }
    error [format "spares: no free place for an island within %.1f um of %.2f %.2f" $spare(search) $x $y]
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------
# Inserted after the first global placement, before the chains are stitched
# by location, so the spare flops join the chains of their bands. Before the
# tree a domain is one net: clk as it enters, or the output of the clk_ctl
# gate, so each spare flop is ungated by construction and the tree builder
# puts it on an ungated leaf of its own domain.
proc insert_spare_islands {} {
    global spare
    set block [ord::get_db_block]
    set db [ord::get_db]
    if {[$block findInst spare_00_tie] ne "NULL"} {
        error "spares: the design already holds spare islands"
    }

    # Registers and their domains
    set registers {}
    set points {}
    set domain_of [dict create]
    foreach inst [$block getInsts] {
        if {![spare_is_register [$inst getMaster]]} continue
        lappend registers $inst
        lappend points [spare_center_um $inst]
        dict set domain_of $inst [expr {[flop_domain $inst] eq "ctl" ? "clk_ctl" : "clk"}]
    }

    # Domain nets
    set clock_net [[$block findBTerm clk] getNet]
    set control_net {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lassign [trace_driver [[$inst findITerm SE] getNet]] kind port
        if {$kind eq "port" && [$port getName] eq "test_mode"} { set control_net [[$inst findITerm GCLK] getNet] }
    }
    if {$control_net eq ""} { error "spares: no clock gate with its test enable on test_mode" }
    set domain_net [dict create clk $clock_net clk_ctl $control_net]

    # Grid sites take the domain of the registers around them
    set sites [spare_sites]
    set domains {}
    foreach site $sites {
        lassign $site x y
        set near 0
        set control_near 0
        foreach inst $registers point $points {
            if {[spare_distance $x $y {*}$point] > $spare(reach)} continue
            incr near
            if {[dict get $domain_of $inst] eq "clk_ctl"} { incr control_near }
        }
        lappend domains [expr {$near && $control_near >= $spare(control_share) * $near ? "clk_ctl" : "clk"}]
    }

    # Control and port islands take clk_ctl. A centre that falls on a bank or
    # its halo moves to the nearest point off every bank.
    set banks [spare_bank_boxes]
    set extra {}
    foreach site [concat [spare_control_sites $registers $domain_of] [spare_port_sites]] {
        lassign $site x y
        foreach box $banks {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                set site [spare_off_banks $x $y $banks {*}[spare_inner_core]]
                break
            }
        }
        lappend extra $site
    }
    foreach site $extra kind {control control irq ports} {
        puts [format "spares: %s island point at %.2f %.2f" $kind {*}$site]
    }
    foreach site $extra {
        lappend sites $site
        lappend domains clk_ctl
    }

    # A register that the grid leaves out of reach, such as one in the gap
    # between two banks of a column, gets an island of its own domain beside it
    set added 0
    while 1 {
        lassign [spare_register_reach $registers $sites] worst worst_name
        if {$worst <= $spare(reach) || $added == $spare(reach_islands)} break
        set inst [[ord::get_db_block] findInst $worst_name]
        set site [spare_off_banks {*}[spare_center_um $inst] [spare_bank_boxes] {*}[spare_inner_core]]
        lappend sites $site
        lappend domains [dict get $domain_of $inst]
        lappend extra $site
        incr added
    }
    puts [format "spares: %d registers, the farthest (%s) %.2f um from an island" [llength $registers] $worst_name $worst]
    if {$worst > $spare(reach)} { error "spares: $worst_name lies over $spare(reach) um from every island" }

    # Cells, legal places, tie nets, and the flops on scan_en and their domain
    set grid [spare_rows]
    set enables [spare_scan_enable_nets]
    set index 0
    set control_flops 0
    foreach site $sites domain $domains {
        lassign $site x y
        set prefix [format "spare_%02d" $index]
        set low [odb::dbNet_create $block ${prefix}_low]
        set cells {}
        foreach {role name} $spare(mix) {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no master $name" }
            lappend cells [odb::dbInst_create $block $master ${prefix}_$role]
        }
        spare_place_island grid $cells $x $y
        foreach inst $cells role [dict keys $spare(mix)] {
            if {$role eq "tie"} {
                [$inst findITerm L] connect $low
            } elseif {[string match flop* $role]} {
                lassign [spare_center_um $inst] fx fy
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect [spare_nearest_enable $enables $fx $fy]
                [$inst findITerm CLK] connect [dict get $domain_net $domain]
                if {$domain eq "clk_ctl"} { incr control_flops }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
        }
        incr index
    }

    set ::spare_sites $sites
    puts "spares: $index islands of [expr {[llength $spare(mix)] / 2}] cells, [llength $extra] of them beside the\
        control registers, the port buffers or far registers, [expr {2 * $index - $control_flops}] spare flops on clk\
        and $control_flops on clk_ctl"
}

# Spares are kept from repair, resizing and the fillers. The chains and the
# tree rewire their scan inputs and clocks, which a kept cell refuses, so
# those steps release the cells first. The tie nets stay kept throughout, or
# the tie repair gives every tied input a tie cell of its own.
proc protect_spares {} {
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*_low]
}

proc release_spares {} {
    unset_dont_touch [get_cells spare_*]
}

# ------------------------------------------------------------------------------
# Metal revision ties
# ------------------------------------------------------------------------------
# Each bit's two ties by bit number: the one that drives the bit, and its twin
# of the other value, whose output is open
proc metal_ties {} {
    set read [dict create]
    set twin [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {u_metal_bit_(\d+)\.u_tie_(high|low)$} [$inst getName] found bit value]} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]]} { set loaded 1 }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} { set loaded 1 }
            }
        }
        if {$loaded} {
            dict set read $bit $inst
        } else {
            dict set twin $bit $inst
        }
    }
    if {[dict size $read] != 8 || [dict size $twin] != 8} {
        error "metal_ties: [dict size $read] read and [dict size $twin] twin ties, 8 of each expected"
    }
    set pairs [dict create]
    foreach bit [lsort -integer [dict keys $read]] {
        dict set pairs $bit [list [dict get $read $bit] [dict get $twin $bit]]
    }
    return $pairs
}

# The repair merges tie cells whose loads lie near each other and splits tie
# nets with many loads, which would take a bit's read tie away or give the bit
# a second one. The ties and their nets are therefore kept from the start.
proc keep_metal_ties {} {
    set nets {}
    dict for {bit pair} [metal_ties] {
        foreach inst $pair {
            set_dont_touch [get_cells [$inst getName]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
            }
        }
    }
    set_dont_touch [get_nets $nets]
    puts "metal_ties: 16 ties and [llength $nets] nets kept"
}

# Free stretches of each row between the placed cells
proc row_gaps {block} {
    set rows [$block getRows]
    set base 1e30
    foreach row $rows {
        set base [expr {min($base, [[$row getBBox] yMin])}]
    }
    set height [[[lindex $rows 0] getBBox] dy]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        set first [expr {int(floor(([$box yMin] - $base) / double($height)))}]
        set last  [expr {int(ceil(([$box yMax] - $base) / double($height))) - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken $index [list [$box xMin] [$box xMax]]
        }
    }
    set gaps {}
    foreach row $rows {
        set box [$row getBBox]
        set index [expr {([$box yMin] - $base) / $height}]
        set spans [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
        set x [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span xlo xhi
            if {$xlo >= [$box xMax]} break
            if {$xlo > $x} { lappend gaps [list $row $x $xlo] }
            if {$xhi > $x} { set x $xhi }
        }
        if {[$box xMax] > $x} { lappend gaps [list $row $x [$box xMax]] }
    }
    return $gaps
}

# Each bit's read tie and its twin abut in one row, at the free sites nearest
# to where the read tie was legalized, so that a change of the metal and via
# layers alone moves the bit from one to the other. The pairs are fixed.
proc pair_metal_ties {} {
    set block [ord::get_db_block]
    set pairs [metal_ties]
    dict for {bit pair} $pairs {
        foreach inst $pair {
            $inst setPlacementStatus NONE
        }
    }
    set gaps [row_gaps $block]
    dict for {bit pair} $pairs {
        lassign $pair first second
        set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
        lassign [$first getLocation] tx ty
        set best ""
        set best_cost 1e30
        foreach gap $gaps {
            lassign $gap row xlo xhi
            if {$xhi - $xlo < $width} continue
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set x [expr {min(max($tx, $xlo), $xhi - $width)}]
            set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
            if {$x + $width > $xhi} continue
            set cost [expr {abs($x - $tx) + abs([lindex [$row getOrigin] 1] - $ty)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $gap $x]
            }
        }
        if {$best eq ""} { error "pair_metal_ties: no room for the ties of bit $bit" }
        lassign $best gap x
        lassign $gap row xlo xhi
        set y [lindex [$row getOrigin] 1]
        $first setOrient [$row getOrient]
        $first setLocation $x $y
        $second setOrient [$row getOrient]
        $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
        $first setPlacementStatus FIRM
        $second setPlacementStatus FIRM

        # The pair's stretch leaves the gaps for the next bits
        set index [lsearch -exact $gaps $gap]
        set rest {}
        if {$x > $xlo} { lappend rest [list $row $xlo $x] }
        if {$x + $width < $xhi} { lappend rest [list $row [expr {$x + $width}] $xhi] }
        set gaps [lreplace $gaps $index $index {*}$rest]
        puts [format "pair_metal_ties: bit %d, %s and %s at (%.3f, %.3f) um, %.2f um from the legalized tie" $bit \
            [[$first getMaster] getName] [[$second getMaster] getName] [spare_um $x] [spare_um $y] [spare_um $best_cost]]
    }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
# Once the tree stands: every island with its nearest ungated clk and clk_ctl
# leaves, the leaf of its flops and the clock gates near it. A spare flop on
# a gated leaf stops the stage.
proc spare_record {record_file} {
    global spare
    set block [ord::get_db_block]
    set tree [spare_clock_tree]
    set control [dict get $tree control]
    set path_of [dict create]
    foreach entry [dict get $tree registers] {
        lassign $entry inst path
        dict set path_of [$inst getName] $path
    }
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(spare_\d+)_} [$inst getName] found prefix]} { dict lappend members $prefix $inst }
    }

    set file [open $record_file w]
    puts $file "island,x_um,y_um,cells,flop_domain,clk_leaf,clk_leaf_driver,clk_leaf_um,ctl_leaf,ctl_leaf_driver,ctl_leaf_um,flop_leaf,nearby_gates"
    foreach prefix [lsort [dict keys $members]] {
        set cells [dict get $members $prefix]
        set points [lmap inst $cells { spare_center_um $inst }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set flop [$block findInst ${prefix}_flop_0]
        set path [dict get $path_of [$flop getName]]
        set domain [spare_path_domain $path $control]
        foreach role {flop_0 flop_1} {
            set other [$block findInst ${prefix}_$role]
            if {[spare_path_domain [dict get $path_of [$other getName]] $control] ne $domain} {
                error "spares: the flops of $prefix hang on different domains"
            }
        }
        if {$domain eq "gated"} { error "spares: the flops of $prefix hang on a gated leaf" }
        lassign [spare_nearest_leaf $tree clk $x $y] clk_net clk_driver clk_distance
        lassign [spare_nearest_leaf $tree clk_ctl $x $y] ctl_net ctl_driver ctl_distance
        set near_gates {}
        foreach gate [dict get $tree gates] {
            lassign [spare_center_um $gate] gx gy
            if {[spare_distance $x $y $gx $gy] <= $spare(gate_radius)} { lappend near_gates [$gate getName] }
        }
        puts $file [format "%s,%.3f,%.3f,%d,%s,%s,%s,%.2f,%s,%s,%.2f,%s,%s" $prefix $x $y [llength $cells] $domain \
            [$clk_net getName] [$clk_driver getName] $clk_distance \
            [$ctl_net getName] [$ctl_driver getName] $ctl_distance \
            [[[$flop findITerm CLK] getNet] getName] [join $near_gates " "]]
    }
    close $file
    puts "spares: [dict size $members] islands recorded in $record_file"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
proc spare_report {} {
    set block [ord::get_db_block]
    set mix [dict create]
    set members [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] found prefix]} continue
        dict incr mix [[$inst getMaster] getName]
        dict lappend members $prefix $inst
    }
    set cells [tcl::mathop::+ 0 {*}[dict values $mix]]
    puts "spare_report: [dict size $members] islands, $cells cells"
    dict for {master count} $mix {
        puts [format "spare_report:   %-22s %4d" $master $count]
    }

    # Island centres as placed, unless this session inserted them
    if {[info exists ::spare_sites]} {
        set sites $::spare_sites
    } else {
        set sites {}
        dict for {prefix insts} $members {
            set points [lmap inst $insts { spare_center_um $inst }]
            lappend sites [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
                [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
        }
    }
    set tree [spare_clock_tree]
    set registers {}
    set domains [dict create]
    foreach entry [dict get $tree registers] {
        lassign $entry inst path
        if {[string match spare_* [$inst getName]]} {
            dict incr domains [expr {[dict get $tree control] in $path ? "clk_ctl" : [spare_path_domain $path {}]}]
        } else {
            lappend registers $inst
        }
    }
    lassign [spare_register_reach $registers $sites] worst worst_name
    puts [format "spare_report: largest register distance %.2f um (%s)" $worst $worst_name]
    set lengths [lmap chain [spare_chains] { llength $chain }]
    puts "spare_report: chains $lengths, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
    dict for {domain count} $domains {
        puts "spare_report: $count spare flops on $domain"
    }
}
