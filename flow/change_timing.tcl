# ==============================================================================
# change_timing.tcl: control port paths of a change, SS setup or FF hold
# ==============================================================================

# The layout is read from its DEF, extracted as sign-off extracts it and
# timed with the functional constraints in the plain timer, one corner a
# session.
source [file join [file dirname [info script]] settings.tcl]
foreach overlay {LEVEL_SETTINGS FLOW_SETTINGS} {
    if {[info exists ::env($overlay)]} {
        foreach file $::env($overlay) { source $file }
    }
}

set platform $::env(PLATFORM_DIR)
set def      $::env(TIMING_DEF)
set prefix   $::env(CHANGE_PREFIX)
set report   $::env(TIMING_REPORT)
set corner   $::env(TIMING_CORNER)
set moved    [expr {[info exists ::env(MOVED_NETS)] ? $::env(MOVED_NETS) : ""}]
file delete [file rootname $report].paths.rpt

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$flow(macro_master).lef
foreach flavour $flow(vt_flavours) {
    set vt [expr {$flavour eq "R" ? "RVT" : ($flavour eq "L" ? "LVT" : "SLVT")}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$flow(macro_master).lib
read_def $def

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# As in the hold report: the cut layers take the platform's via resistance,
# and the SPEF is read again once the port budgets have found their
# reference register.
# The extraction has one process corner, so a SPEF already written for the
# same DEF serves the other corner too.
set spef [file rootname $def].spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# ------------------------------------------------------------------------------
# Nets of the change and nets whose wiring moved
# ------------------------------------------------------------------------------
# Paths are selected through every pin of these nets: a -through on the
# nets themselves crashed the timer's search on the changed layout.
proc net_pins {nets} {
    set pins {}
    foreach net $nets {
        lappend pins {*}[get_pins -quiet -of_objects $net]
        lappend pins {*}[get_ports -quiet -of_objects $net]
    }
    return $pins
}

set change_nets [get_nets -quiet ${prefix}_*]
set change_pins [net_pins $change_nets]
set moved_nets {}
if {$moved ne "" && [file exists $moved]} {
    set channel [open $moved]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        set name [lindex [split $line \t] 0]
        set net [get_nets -quiet $name]
        if {$net eq ""} { set net [get_nets -quiet [string map {\\[ [ \\] ]} $name]] }
        if {$net eq ""} { error "change_timing: moved net $name not found" }
        lappend moved_nets $net
    }
    close $channel
}

proc worst_path {delay arguments} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$arguments]
    if {![llength $paths]} { return {} }
    return [lindex $paths 0]
}

set out [open $report w]
puts $out "layout: $def"
puts $out "corner: $corner, change nets: [llength $change_nets], nets with moved wiring: [llength $moved_nets]"
set failed 0
set details {}

# ------------------------------------------------------------------------------
# SS setup by path class
# ------------------------------------------------------------------------------
# Port paths keep 1,600 - 910 - 50 = 640 ps inside the block, and control
# register paths 1,600 - 50 ps. Drain port paths keep 800 - 410 - 25 = 365 ps,
# core register paths 800 - 25 ps and core to control paths 800 - 50 ps. The
# arrival of a path is its budget less its slack, the figure that the release
# 1.2 record gave for irq. Every class is also judged on all its paths,
# because the loads that the change adds to existing nets slow paths that do
# not pass through it.
if {$corner eq "SS"} {
    set period       [get_property [get_clocks clk_ctl] period]
    set port_budget  [expr {$period - 910 - 50}]
    set reg_budget   [expr {$period - 50}]
    set core_period  [get_property [get_clocks clk] period]
    set drain_budget [expr {$core_period - 410 - 25}]
    set core_budget  [expr {$core_period - 25}]
    set cross_budget [expr {$core_period - 50}]
    puts $out "clk_ctl period: $period ps, port budget $port_budget ps, register budget $reg_budget ps"
    puts $out "clk period: $core_period ps, drain port budget $drain_budget ps, core register budget $core_budget ps,\
        core to control budget $cross_budget ps"
    puts $out ""

    set control_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid
                                    axi_araddr* axi_rready}]
    set control_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
                                    axi_rresp*}]
    set classes [list \
        "AXI pin to register" $port_budget [list -from $control_inputs -to [all_registers -data_pins]] \
        "register to AXI pin" $port_budget [list -to $control_outputs] \
        "register to irq"     $port_budget [list -to [get_ports irq]] \
        "control register"    $reg_budget  [list -from [all_registers -clock clk_ctl] \
                                                 -to [all_registers -clock clk_ctl -data_pins]] \
        "drain pin to register" $drain_budget [list -from [get_ports {drain_req_valid drain_req_row* drain_rsp_ready}] \
                                                   -to [all_registers -data_pins]] \
        "core register"       $core_budget [list -from [all_registers -clock clk] \
                                                 -to [all_registers -clock clk -data_pins]] \
        "core to control"     $cross_budget [list -from [all_registers -clock clk] \
                                                  -to [all_registers -clock clk_ctl -data_pins]]]
    set scopes [list all {}]
    if {[llength $change_nets]} { lappend scopes change [list -through $change_pins] }

    puts $out [format "%-22s %-8s %7s %9s %9s  %s" "path class" paths budget arrival slack endpoint]
    foreach {name budget arguments} $classes {
        foreach {scope extra} $scopes {
            set path [worst_path max [concat $arguments $extra]]
            if {$path eq ""} {
                puts $out [format "%-22s %-8s %7.0f %9s %9s  %s" $name $scope $budget - - "no path"]
                continue
            }
            set slack [get_property $path slack]
            set verdict ""
            if {$slack < 0} {
                set verdict "  FAIL"
                incr failed
            }
            puts $out [format "%-22s %-8s %7.0f %9.1f %+9.1f  %s%s" $name $scope $budget [expr {$budget - $slack}] \
                $slack [get_full_name [get_property $path endpoint]] $verdict]
            if {$scope eq "change"} { lappend details max [concat $arguments $extra] }
        }
    }

    # Any path through a net whose wiring the router moved keeps its slack
    foreach net $moved_nets {
        set path [worst_path max [list -through [net_pins $net]]]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        set verdict [expr {$slack < 0 ? "  FAIL" : ""}]
        if {$slack < 0} { incr failed }
        puts $out [format "%-22s %-8s %7s %9s %+9.1f  %s%s" "moved wiring" [get_full_name $net] - - $slack \
            [get_full_name [get_property $path endpoint]] $verdict]
    }
}

# ------------------------------------------------------------------------------
# FF hold through the change and the moved wiring
# ------------------------------------------------------------------------------
# Held to the block's hold target, which leaves room for flat timing
if {$corner eq "FF"} {
    puts $out "hold target: $flow(hold_target) ps"
    puts $out ""
    puts $out [format "%-22s %-26s %9s  %s" "hold through" net slack endpoint]
    set groups {}
    if {[llength $change_nets]} { lappend groups change [list [list change $change_pins]] }
    lappend groups "moved wiring" [lmap net $moved_nets { list [get_full_name $net] [net_pins $net] }]
    foreach {name members} $groups {
        foreach member $members {
            lassign $member label pins
            set path [worst_path min [list -through $pins]]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            set verdict ""
            if {$slack < $flow(hold_target)} {
                set verdict "  FAIL"
                incr failed
            }
            puts $out [format "%-22s %-26s %+9.1f  %s%s" $name $label $slack \
                [get_full_name [get_property $path endpoint]] $verdict]
            if {$name eq "change"} { lappend details min [list -through $pins] }
        }
    }
}

# ------------------------------------------------------------------------------
# Clock arrival of the change's registers
# ------------------------------------------------------------------------------
# Each register that the change takes from the spares, beside the spread of
# the drain's request registers, which are port registers of the same pins
proc clock_pin_arrival {pin} {
    set ::arrival_pin $pin
    sta::with_output_to_variable text { report_arrival -digits 1 $::arrival_pin }
    if {![regexp {r [-0-9.]+:([-0-9.]+)} $text found late]} { error "change_timing: no clock arrival at [get_full_name $pin]" }
    return $late
}

set drain_registers [get_cells -quiet {u_drain.request_row* u_drain.request_valid*}]
set change_registers {}
foreach pin $change_pins {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]] &&
        [get_property $pin lib_pin_name] in {D QN}} {
        lappend change_registers $cell
    }
}
if {[llength $change_registers]} {
    puts $out ""
    puts $out [format "%-44s %9s" "register clock arrival" "late ps"]
    foreach cell [concat $drain_registers [lsort -unique $change_registers]] {
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
        puts $out [format "%-44s %9.1f" [get_full_name $cell] [clock_pin_arrival $clock_pin]]
    }
}

puts $out ""
if {![llength $change_nets]} {
    puts $out "INFO change_timing: no net named ${prefix}_*, so the paths were timed for reference only"
} elseif {$failed} {
    puts $out "FAIL change_timing: $failed path groups miss their budget at $corner"
} else {
    puts $out "PASS change_timing: every path of the change and of the moved wiring meets its budget at $corner"
}
close $out

# Worst change path of each class in full
foreach {delay arguments} $details {
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 {*}$arguments \
        >> [file rootname $report].paths.rpt
}
puts [exec cat $report]
if {$failed} { exit 1 }
