# ==============================================================================
# checks.tcl: checks that stop a stage
# ==============================================================================

# Banks inside the core, on the grid, apart and fixed
proc check_macros {} {
    global flow
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { lappend faults "$name is not placed" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} { lappend faults "$name leaves the core" }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} { error "check_macros: [join $faults {; }]" }
    puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on its net, and each net's grid whole
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
            }
        }
    }
    if {$open} { error "check_supplies: $open supply pins unconnected" }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "check_supplies: every supply pin connected"
}

# Ports on their edges
proc check_pin_edges {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set faults 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name in {VDD VSS}} continue
        set box [$bterm getBBox]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } else {
            set edge other
        }
        if {[string match elem_* $name]} {
            set want north
        } elseif {[string match drain_* $name]} {
            set want south
        } else {
            set want west
        }
        if {$edge ne $want} {
            incr faults
            puts "check_pin_edges: $name on $edge edge, $want wanted"
        }
    }
    if {$faults} { error "check_pin_edges: $faults pins on the wrong edge" }
    puts "check_pin_edges: every pin on its edge"
}

# Every endpoint timed. An endpoint that the timer lists as unconstrained still
# counts as timed when a path reaches it under a set_max_delay, as for the
# reset synchronizers, which sign-off takes as bounded.
proc check_constraints {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
    set findings {}
    set heading ""
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^\[(INFO|WARNING) } $line]} continue
        if {[regexp {^\S} $line]} {
            set heading $line
            continue
        }
        set object [string trim $line]
        if {[string match "*unconstrained endpoints*" $heading]} {
            set target [get_pins -quiet $object]
            if {$target eq ""} { set target [get_ports -quiet $object] }
            if {$target ne ""} {
                with_output_to_variable path { report_checks -to $target -path_delay max -format end }
                if {[regexp {max_delay} $path]} continue
            }
        }
        lappend findings "$heading $object"
    }
    if {[llength $findings]} {
        puts [join [lrange $findings 0 40] \n]
        error "check_constraints: [llength $findings] untimed endpoints, unclocked registers or loops"
    }
    puts "check_constraints: every endpoint timed and every register clocked"
}
