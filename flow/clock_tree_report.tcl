# ==============================================================================
# clock_tree_report.tcl: clock tree cells by gate group
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(TREE_STAGE)] ? $::env(TREE_STAGE) : "final"}]
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Walk of the clock network
# ------------------------------------------------------------------------------
# Buffers and inverters pass the walk on, a clock gate ends it and is listed
# with the number of cells above it, and every other input pin is a sink.
proc passes_clock {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc walk {net depth} {
    set buffers 0
    set sinks 0
    set gates {}
    set levels $depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[passes_clock $inst]} {
            lassign [walk [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below_buffers below_sinks below_gates below_levels
            incr buffers [expr {$below_buffers + 1}]
            incr sinks $below_sinks
            lappend gates {*}$below_gates
            set levels [expr {max($levels, $below_levels)}]
        } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates [list $inst $depth]
        } else {
            incr sinks
        }
    }
    return [list $buffers $sinks $gates $levels]
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# A gate's group is its instance name with the loop index taken out.
set clock_net [[$block findBTerm clk] getNet]
lassign [walk $clock_net 0] root_buffers root_sinks gates root_levels

set groups [dict create]
foreach entry $gates {
    lassign $entry gate depth
    lassign [walk [[$gate findITerm GCLK] getNet] 0] buffers sinks nested levels
    if {[llength $nested]} { error "clock_tree_report: [$gate getName] drives another clock gate" }
    set group [regsub -all {\\?\[[0-9]+\\?\]} [$gate getName] {[*]}]
    dict lappend groups $group [list $buffers $sinks $depth $levels]
}

set report [open $build/$stage.clock_tree.rpt w]
puts $report "# Clock tree of $stage by gate group: cells above each gate, and buffers and levels behind it"
puts $report [format "%-34s %5s %8s %9s %11s %13s" group gates buffers registers "cells above" "levels below"]
puts $report [format "%-34s %5s %8d %9d %11s %13d" "free-running clk (root tree)" - $root_buffers $root_sinks - $root_levels]
set total_buffers $root_buffers
foreach group [lsort [dict keys $groups]] {
    set buffers 0
    set sinks 0
    set depths {}
    set levels {}
    foreach entry [dict get $groups $group] {
        lassign $entry gate_buffers gate_sinks depth gate_levels
        incr buffers $gate_buffers
        incr sinks $gate_sinks
        lappend depths $depth
        lappend levels $gate_levels
    }
    incr total_buffers $buffers
    set above [format "%d-%d" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
    set below [format "%d-%d" [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
    puts $report [format "%-34s %5d %8d %9d %11s %13s" $group [llength [dict get $groups $group]] $buffers $sinks \
        $above $below]
}
puts $report [format "%-34s %5d %8d" total [llength $gates] $total_buffers]
close $report
puts "clock_tree_report: [llength $gates] gates, $total_buffers buffers, written to $build/$stage.clock_tree.rpt"
