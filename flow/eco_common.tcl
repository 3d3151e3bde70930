# ==============================================================================
# eco_common.tcl: database edits shared by metal-only changes
# ==============================================================================

# ------------------------------------------------------------------------------
# Lookup
# ------------------------------------------------------------------------------
# An instance by its netlist name, whose brackets the database may escape
proc find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------
# Master, place and orientation of every cell
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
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

# Signal pins of every net
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [pin_list $net]
    }
    return $pins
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

# No cell of the start moved, changed master or went away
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
    puts "check_start_places: [llength $moved] start cells moved or resized, $removed removed"
    if {[llength $moved] || $removed} { error "check_start_places: start cells changed, listed in $report" }
}
