# ==============================================================================
# eco_common.tcl: database edits shared by the ECO stages
# ==============================================================================

# An instance by its netlist name, whose brackets the database escapes
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Master, place and orientation of every cell
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Signal pins of every net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [pin_list $net]
    }
    return $pins
}

proc pin_list {net} {
    set names {}
    foreach iterm [$net getITerms] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend names "port/[$bterm getName]"
    }
    return [lsort $names]
}

# Nets that are new or whose pins changed since the start
proc touched_nets {block start_pins} {
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [pin_list $net]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend touched $net
            }
        }
    }
    return $touched
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# Walks back from nets that lost their loads and removes every gate whose
# outputs then drive nothing. Registers, banks, clock gates, ties of the
# metal revision and fixed cells stay.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc sweep_dead_logic {block nets} {
    set removed {}
    set queue {}
    foreach net $nets { lappend queue [$net getName] }
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [has_loads $net]} continue
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} {
            if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
            continue
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fakeram)} $master] || [$driver getPlacementStatus] in {FIRM LOCKED}
            || [regexp {u_metal_bit_} [$driver getName]]} {
            continue
        }
        set live 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set live 1 }
        }
        if {$live} continue
        set inputs {}
        set outputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isInputSignal]} { lappend inputs [$other getName] }
            if {[$iterm isOutputSignal]} { lappend outputs $other }
        }
        lassign [$driver getLocation] x y
        lappend removed [format "%s %s %.3f %.3f" [$driver getName] $master \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        odb::dbInst_destroy $driver
        foreach other $outputs {
            if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} { odb::dbNet_destroy $other }
        }
        lappend queue {*}$inputs
    }
    return $removed
}

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------
# Two passes, so cells inside a new cone take their places from the cells
# of the start and from the new cells placed before them
proc seed_places {block insts} {
    set placed [dict create]
    foreach pass {1 2} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[lsearch -exact $insts $peer] >= 0 && ![dict exists $placed [$peer getName]]} continue
                    lassign [$peer getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
            if {![llength $xs]} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }

    # A cell that drives nothing, such as the twin tie of a metal revision
    # bit, goes beside the placed cell whose name it shares most
    foreach inst $insts {
        set name [$inst getName]
        if {[dict exists $placed $name]} continue
        set best ""
        set best_length 0
        foreach other [dict keys $placed] {
            set length 0
            while {$length < [string length $name] && [string index $name $length] eq [string index $other $length]} {
                incr length
            }
            if {$length > $best_length} {
                set best $other
                set best_length $length
            }
        }
        if {$best eq ""} { error "seed_places: $name connects to nothing placed" }
        $inst setLocation {*}[[$block findInst $best] getLocation]
        $inst setPlacementStatus PLACED
    }
}

# Only the new cells move: every other cell is locked for the legalizer and
# gets its own status back after it
proc legalize_new_cells {block insts} {
    set held [dict create]
    set fresh [dict create]
    foreach inst $insts { dict set fresh [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]]} continue
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            dict set held [$inst getName] $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $held {
        [$block findInst $name] setPlacementStatus $status
    }
}

# No cell of the start moved; removed ones are listed by the patch
proc check_start_places {block start_cells report} {
    set now [cell_places $block]
    set moved {}
    set removed 0
    dict for {name place} $start_cells {
        if {![dict exists $now $name]} {
            incr removed
            continue
        }
        if {[dict get $now $name] ne $place} {
            lappend moved "$name [dict get $start_cells $name] -> [dict get $now $name]"
        }
    }
    set channel [open $report w]
    foreach line $moved { puts $channel $line }
    close $channel
    puts "check_start_places: [llength $moved] start cells moved, $removed removed"
    if {[llength $moved]} { error "check_start_places: start cells moved, listed in $report" }
}

# ------------------------------------------------------------------------------
# Metal revision tie pairs
# ------------------------------------------------------------------------------
# Free stretches of each row, from the placed cells that overlap it
proc row_gaps {block} {
    set gaps {}
    set rows [$block getRows]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach row $rows {
        set box [$row getBBox]
        set ylo [$box yMin]
        set yhi [$box yMax]
        set spans {}
        foreach cell $taken {
            lassign $cell xlo clo xhi chi
            if {$clo < $yhi && $chi > $ylo} { lappend spans [list $xlo $xhi] }
        }
        set x [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span xlo xhi
            if {$xlo > $x} { lappend gaps [list $row $x $xlo] }
            if {$xhi > $x} { set x $xhi }
        }
        if {[$box xMax] > $x} { lappend gaps [list $row $x [$box xMax]] }
    }
    return $gaps
}

# Each bit's tie and its twin of the other value abut in one row, nearest to
# where the used tie was legalized, so that a change of the metal and via
# layers alone moves the bit from one to the other
proc pair_metal_ties {block} {
    set used [dict create]
    set twin [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {u_metal_bit_(\d+)\.u_tie_(high|low)$} [$inst getName] found bit value]} continue
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net ne "NULL" && [has_loads $net]} {
            dict set used $bit $inst
        } else {
            dict set twin $bit $inst
        }
    }
    if {[dict size $used] != 8 || [dict size $twin] != 8} {
        error "pair_metal_ties: [dict size $used] used and [dict size $twin] twin ties, 8 of each expected"
    }
    foreach bit [lsort -integer [dict keys $used]] {
        set first [dict get $used $bit]
        set second [dict get $twin $bit]
        $first setPlacementStatus NONE
        $second setPlacementStatus NONE
        set width [expr {[[$first getMaster] getWidth] + [[$second getMaster] getWidth]}]
        lassign [$first getLocation] tx ty
        set best ""
        set best_cost 1e30
        foreach gap [row_gaps $block] {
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
                set best [list $row $x]
            }
        }
        if {$best eq ""} { error "pair_metal_ties: no room for the ties of bit $bit" }
        lassign $best row x
        set y [lindex [$row getOrigin] 1]
        $first setOrient [$row getOrient]
        $first setLocation $x $y
        $first setPlacementStatus PLACED
        $second setOrient [$row getOrient]
        $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
        $first setPlacementStatus LOCKED
        $second setPlacementStatus LOCKED
        puts [format "pair_metal_ties: bit %d at (%.3f, %.3f) um, %.2f um from the legalized tie" $bit \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
    }
}
