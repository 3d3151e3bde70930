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

# ------------------------------------------------------------------------------
# Bank clock leads
# ------------------------------------------------------------------------------
# Each bank's clock against its nearest ungated leaf buffer, both late at FF,
# as the clock tree stage set them
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene ff -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text found late]} {
        error "hold_classes: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc feeds_registers {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![feeds_registers $net]} continue
    set source [[$inst findITerm A] getNet]
    while {$source ne "NULL" && ![llength [$source getBTerms]]} {
        set driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            set source "NULL"
            break
        }
        set source [[$driver findITerm A] getNet]
    }
    if {$source ne "NULL" && [[lindex [$source getBTerms] 0] getName] eq "clk"} {
        lappend leaves $inst
    }
}

puts $out ""
puts $out [format "%-16s %-28s %10s %10s %9s" bank "nearest ungated leaf" "bank (ps)" "leaf (ps)" "lead (ps)"]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    lassign [[$inst findITerm clk] getAvgXY] found bx by
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set bank_arrival [clock_arrival [get_pins [$inst getName]/clk]]
    set leaf_arrival [clock_arrival [get_pins [$nearest getName]/Y]]
    puts $out [format "%-16s %-28s %10.1f %10.1f %9.1f" [$inst getName] [$nearest getName] \
        [expr {$bank_arrival * 1.0}] [expr {$leaf_arrival * 1.0}] [expr {$leaf_arrival - $bank_arrival}]]
}
close $out
puts [exec cat $report]
