# ==============================================================================
# hold_classes.tcl: hold buffers counted by the paths they repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage  $::env(HOLD_STAGE)
set report $build/$stage.hold_classes.rpt
load_stage $stage 1
if {[string match *route* $stage] || $stage in {5_eco final}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Class of one path
# ------------------------------------------------------------------------------
# A path ending on a scan input is a shift path between chain neighbours; one
# from or to a port is a port path, ahead of the register classes.
proc path_class {start end} {
    global flow
    if {[get_property $start is_port]} { return input }
    if {[get_property $end is_port]} { return output }
    set pin_name [get_property [get_property $end liberty_port] name]
    set cell [get_property [get_property [get_property $end instance] liberty_cell] name]
    if {$cell eq $flow(macro_master)} { return bank }
    if {$pin_name eq "SI"} { return shift }
    return register
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
array set count {}
array set area {}
array set slack {}
foreach class {shift bank register input output unconstrained} {
    set count($class) 0
    set area($class) 0.0
    set slack($class) {}
}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set input [get_pins [$inst getName]/A]
    set paths [find_timing_paths -path_delay min -through $input -group_path_count 1 -scenes ff]
    if {![llength $paths]} {
        set class unconstrained
    } else {
        set path [lindex $paths 0]
        set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
        lappend slack($class) [get_property $path slack]
    }
    incr count($class)
    set area($class) [expr {$area($class) + $cell_area}]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set out [open $report w]
puts $out [format "%-14s %8s %12s %14s" class buffers "area (um2)" "worst hold (ps)"]
foreach class {shift bank register input output unconstrained} {
    set worst [expr {[llength $slack($class)] ? [format %.1f [tcl::mathfunc::min {*}$slack($class)]] : "-"}]
    puts $out [format "%-14s %8d %12.2f %14s" $class $count($class) $area($class) $worst]
}
puts $out [format "%-14s %8d" total $total]
close $out
puts [exec cat $report]
