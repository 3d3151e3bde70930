# ==============================================================================
# spares.tcl: spare cell islands for metal-only changes
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# ------------------------------------------------------------------------------
# Island settings
# ------------------------------------------------------------------------------
# The outer columns stand inset from the row ends, inside the bank pin channels.
set spare(pitch)         21.0
set spare(channel_inset) 2.5
set spare(reach)         15.0
set spare(control_share) 0.25
set spare(gate_radius)   25.0
set spare(chain_slack)   20.0
set spare(mix) {
    tie      TIELOx1_ASAP7_75t_R
    inv1     INVx1_ASAP7_75t_R
    inv4     INVx4_ASAP7_75t_R
    buf2     BUFx2_ASAP7_75t_R
    buf4     BUFx4_ASAP7_75t_R
    nand2_0  NAND2x1_ASAP7_75t_R
    nand2_1  NAND2x1_ASAP7_75t_R
    nor2_0   NOR2x1_ASAP7_75t_R
    nor2_1   NOR2x1_ASAP7_75t_R
    aoi22    AOI22x1_ASAP7_75t_R
    oai22    OAI22x1_ASAP7_75t_R
    xor2     XOR2x1_ASAP7_75t_R
    flop_0   SDFHx1_ASAP7_75t_R
    flop_1   SDFHx1_ASAP7_75t_R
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
# row ends that occur most often, and points inside a bank or its halo drop.
proc spare_sites {} {
    global spare flow
    set block [ord::get_db_block]
    set starts [dict create]
    set ends [dict create]
    set bottom 1e30
    set top -1e30
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict incr starts [$box xMin]
        dict incr ends [$box xMax]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set xlo [spare_um [lindex [lsort -stride 2 -index 1 -integer -decreasing $starts] 0]]
    set xhi [spare_um [lindex [lsort -stride 2 -index 1 -integer -decreasing $ends] 0]]
    set ylo [spare_um $bottom]
    set yhi [spare_um $top]

    set west [expr {$xlo + $spare(channel_inset)}]
    set east [expr {$xhi - $spare(channel_inset)}]
    set columns [expr {int(ceil(($east - $west) / $spare(pitch))) + 1}]
    set column_pitch [expr {($east - $west) / ($columns - 1)}]
    set rows [expr {int(ceil(($yhi - $ylo) / $spare(pitch)))}]
    set row_pitch [expr {($yhi - $ylo) / $rows}]

    set halo [expr {$flow(bank_halo)}]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend banks [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
        }
    }

    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$ylo + ($row + 0.5) * $row_pitch}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$west + $column * $column_pitch}]
            set inside 0
            foreach box $banks {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set inside 1 }
            }
            if {!$inside} { lappend sites [list $x $y] }
        }
    }
    puts [format "spares: %d sites, %d columns at %.2f um, %d rows at %.2f um" \
        [llength $sites] $columns $column_pitch $rows $row_pitch]
    return $sites
}

# Largest distance from a register to its nearest island
proc spare_register_reach {registers sites} {
    set worst 0
    set worst_name {}
    foreach inst $registers {
        lassign [spare_center_um $inst] x y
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
# Islands
# ------------------------------------------------------------------------------
proc insert_spare_islands {record_file} {
    global spare
    set block [ord::get_db_block]
    set db [ord::get_db]
    if {[$block findInst spare_00_tie] ne "NULL"} {
        error "spares: the design already holds spare islands"
    }

    # Registers, leaves and sites
    set tree [spare_clock_tree]
    set control [dict get $tree control]
    set registers {}
    set points {}
    set domain_of [dict create]
    foreach entry [dict get $tree registers] {
        lassign $entry inst path
        lappend registers $inst
        lappend points [spare_center_um $inst]
        dict set domain_of $inst [expr {$control in $path ? "clk_ctl" : "clk"}]
    }
    set sites [spare_sites]
    lassign [spare_register_reach $registers $sites] worst worst_name
    puts [format "spares: %d registers, the farthest (%s) %.2f um from an island" \
        [llength $registers] $worst_name $worst]
    if {$worst > $spare(reach)} { error "spares: $worst_name lies over $spare(reach) um from every island" }

    # The control domain is small and mixed with core registers, so an island
    # takes clk_ctl once a quarter of the registers within reach are on it.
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

    # Every start cell fixed while the spares are legalized
    set saved {}
    foreach inst [$block getInsts] {
        lappend saved $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }

    # Cells, tie nets and gate inputs
    set enables [spare_scan_enable_nets]
    set islands {}
    set index 0
    foreach site $sites domain $domains {
        lassign $site x y
        set prefix [format "spare_%02d" $index]
        set low [odb::dbNet_create $block ${prefix}_low]
        set cells {}
        foreach {role name} $spare(mix) {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no master $name" }
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
            $inst setPlacementStatus PLACED
            if {$role eq "tie"} {
                [$inst findITerm L] connect $low
            } elseif {![string match flop* $role]} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
            }
            lappend cells $inst
        }

        lappend islands [list $prefix $cells $domain]
        incr index
    }

    # Legalize, then prove the start cells stayed
    set failed [catch { detailed_placement } message]
    set moved 0
    foreach {inst status location orient} $saved {
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            incr moved
            if {$moved <= 10} { puts "spares: [$inst getName] moved" }
        }
        $inst setPlacementStatus $status
    }
    if {$failed} { error "spares: legalization failed: $message" }
    if {$moved} { error "spares: $moved start cells moved while the spares were legalized" }

    # Leaves, scan enable and nearby gates from each island's centre as
    # legalized: flops D low, SE on scan_en, clock on an ungated leaf
    set placed {}
    foreach island $islands {
        lassign $island prefix cells domain
        set xs {}
        set ys {}
        foreach inst $cells {
            lassign [spare_center_um $inst] cx cy
            lappend xs $cx
            lappend ys $cy
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set clk_leaf [spare_nearest_leaf $tree clk $x $y]
        set ctl_leaf [spare_nearest_leaf $tree clk_ctl $x $y]
        set leaf [lindex [expr {$domain eq "clk_ctl" ? $ctl_leaf : $clk_leaf}] 0]
        set enable [spare_nearest_enable $enables $x $y]
        set low [$block findNet ${prefix}_low]
        foreach role {flop_0 flop_1} {
            set flop [$block findInst ${prefix}_$role]
            [$flop findITerm D] connect $low
            [$flop findITerm SE] connect $enable
            [$flop findITerm CLK] connect $leaf
        }
        set near_gates {}
        foreach gate [dict get $tree gates] {
            lassign [spare_center_um $gate] gx gy
            if {[spare_distance $x $y $gx $gy] <= $spare(gate_radius)} { lappend near_gates [$gate getName] }
        }
        lappend placed [list $prefix $x $y [llength $cells] $domain $clk_leaf $ctl_leaf $leaf $near_gates]
    }
    set islands $placed

    # Stitch the flops after legalization, at their final places
    spare_stitch $islands $domain_of

    # Fixed and kept from repair, resizing and the fillers
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*_low]

    # Record
    set file [open $record_file w]
    puts $file "island,x_um,y_um,cells,flop_domain,clk_leaf,clk_leaf_driver,clk_leaf_um,ctl_leaf,ctl_leaf_driver,ctl_leaf_um,flop_leaf,nearby_gates"
    foreach island $islands {
        lassign $island prefix x y cells domain clk_leaf ctl_leaf leaf near_gates
        lassign $clk_leaf clk_net clk_driver clk_distance
        lassign $ctl_leaf ctl_net ctl_driver ctl_distance
        puts $file [format "%s,%.3f,%.3f,%d,%s,%s,%s,%.2f,%s,%s,%.2f,%s,%s" $prefix $x $y $cells $domain \
            [$clk_net getName] [$clk_driver getName] $clk_distance \
            [$ctl_net getName] [$ctl_driver getName] $ctl_distance [$leaf getName] [join $near_gates " "]]
    }
    close $file

    set ::spare_sites $sites
    puts "spares: [llength $islands] islands of [expr {[llength $spare(mix)] / 2}] cells, recorded in $record_file"
}

# Each flop goes into the nearest chain, between two flops of its own domain.
# Links whose both flops hang on the spare's own leaf come first, so neither
# new shift path crosses leaves: a spare cannot take a hold buffer later,
# because it is dont_touch. Among links within chain_slack of the nearest,
# the shortest chain wins.
proc spare_stitch {islands domain_of} {
    global spare flow
    set block [ord::get_db_block]
    set chains [spare_chains]
    set centres [dict create]
    set leaf_of [dict create]
    foreach members $chains {
        foreach flop $members {
            dict set centres $flop [spare_center_um $flop]
            dict set leaf_of $flop [[$flop findITerm CLK] getNet]
        }
    }
    set tiers [dict create]
    foreach island $islands {
        lassign $island prefix x y cells domain
        foreach role {flop_0 flop_1} {
            set flop [$block findInst ${prefix}_$role]
            set leaf [[$flop findITerm CLK] getNet]
            lassign [spare_center_um $flop] fx fy

            # Best link of each chain: {tier chain cost index length}
            set candidates {}
            set chain 0
            foreach members $chains {
                set best {}
                for {set k 1} {$k < [llength $members]} {incr k} {
                    set before [lindex $members [expr {$k - 1}]]
                    set after [lindex $members $k]
                    if {[dict get $domain_of $before] ne $domain} continue
                    if {[dict get $domain_of $after] ne $domain} continue
                    set tier [expr {2 - ([dict get $leaf_of $before] eq $leaf) - ([dict get $leaf_of $after] eq $leaf)}]
                    set cost [expr {[spare_distance $fx $fy {*}[dict get $centres $before]] \
                        + [spare_distance $fx $fy {*}[dict get $centres $after]]}]
                    if {$best eq "" || $tier < [lindex $best 0] || ($tier == [lindex $best 0] && $cost < [lindex $best 2])} {
                        set best [list $tier $chain $cost $k [llength $members]]
                    }
                }
                if {$best ne ""} { lappend candidates $best }
                incr chain
            }
            if {![llength $candidates]} { error "spares: no $domain link for ${prefix}_$role" }
            set candidates [lsort -real -index 2 $candidates]
            set tier [tcl::mathfunc::min {*}[lmap entry $candidates { lindex $entry 0 }]]
            set nearest {}
            foreach entry $candidates {
                if {[lindex $entry 0] == $tier && $nearest eq ""} { set nearest [lindex $entry 2] }
            }
            set near {}
            foreach entry $candidates {
                if {[lindex $entry 0] == $tier && [lindex $entry 2] <= $nearest + $spare(chain_slack)} { lappend near $entry }
            }
            lassign [lindex [lsort -integer -index 4 $near] 0] tier chain cost k
            dict incr tiers $tier

            # before -> spare -> after, keeping any buffer in front of after
            set after [lindex $chains $chain $k]
            set link [[$after findITerm SI] getNet]
            [$flop findITerm SI] connect $link
            set net [odb::dbNet_create $block ${prefix}_${role}_scan]
            [$flop findITerm QN] connect $net
            [$after findITerm SI] disconnect
            [$after findITerm SI] connect $net
            lset chains $chain [linsert [lindex $chains $chain] $k $flop]
            dict set centres $flop [list $fx $fy]
            dict set leaf_of $flop $leaf
            dict set domain_of $flop $domain
        }
    }
    set lengths [lmap members $chains { llength $members }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > $shortest * (1 + $flow(scan_balance))} {
        error "spares: chains from $shortest to $longest flops after stitching"
    }
    puts "spares: chains of $shortest to $longest flops after stitching, links by shared leaf flops\
        (2, 1, 0): [lmap tier {0 1 2} { expr {[dict exists $tiers $tier] ? [dict get $tiers $tier] : 0} }]"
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
