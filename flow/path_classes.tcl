# ==============================================================================
# path_classes.tcl: worst setup paths at SS by class of path
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(PATHS_STAGE)] ? $::env(PATHS_STAGE) : "2_place"}]
set tree_built [expr {$stage ni {1_floorplan 2_place}}]
load_stage $stage $tree_built
if {$tree_built && [file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# The first rule that matches a path's start and end names its class. Reset
# release covers every path that starts at a reset pin, a synchronizer, the
# release counter or ctl_reset, whatever it ends on.
set classes {
    drain_rsp_ready  "drain_rsp_ready"
    reset            "reset release"
    queue_gates      "queue row gate enables"
    ports            "ports"
    bank_read        "bank read"
    bank_write       "bank write"
    control          "control and crossings"
    ingress          "ingress and head resolution"
    compaction       "compaction"
    repacker         "repacker"
    tree             "tree"
    carry            "carry"
    scatter          "scatter"
    drain            "drain"
    other            "other"
}
set near_ps 50.0

proc unit_of {name} {
    if {[regexp {^(u_[a-z_]+)} $name found unit]} { return $unit }
    return ""
}

proc path_class {start end start_port end_port} {
    set from [unit_of $start]
    set to   [unit_of $end]
    if {$start eq "drain_rsp_ready"} { return drain_rsp_ready }
    if {$start in {rst_n ctl_rst_n}} { return reset }
    if {[string match u_drain.g_entry*u_gate*/ENA $end]} { return queue_gates }
    if {$from eq "u_clock_reset" && [regexp {sync|release_count|ctl_reset} $start]} { return reset }
    if {$start_port || $end_port} { return ports }
    if {[string match u_bank* $from]} { return bank_read }
    if {[string match u_bank* $to]} { return bank_write }
    if {$from in {u_control u_pass} || $to in {u_control u_pass u_clock_reset}} { return control }
    switch -- $to {
        u_ingress { return ingress }
        u_compact { return compaction }
        u_repack  { return repacker }
        u_tree    { return tree }
        u_carry   { return carry }
        u_scatter { return scatter }
        u_drain   { return drain }
    }
    return other
}

# The data path starts after the launching register's clock pin, which is
# the clock pin nearest the endpoint, or at its input port
proc launch_pin {pins} {
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[regexp {/(CLK|clk)$} [get_full_name [lindex $pins $index]]]} {
            return [lindex $pins [expr {$index - 1}]]
        }
    }
    return [lindex $pins end]
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
# One path to each endpoint, worst first
set worst [dict create]
set failing [dict create]
set near [dict create]
set endpoints [dict create]
set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6 -sort_by_slack]
foreach path_end $ends {
    set pins [[$path_end path] pins]
    set end_pin [lindex $pins 0]
    set start_pin [launch_pin $pins]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]

    # Shift paths between chain neighbours are timed in this mode too
    if {[string match */SI $end]} continue
    set start_port [$start_pin is_top_level_port]
    set end_port [$end_pin is_top_level_port]
    set class [path_class $start $end $start_port $end_port]
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr endpoints $class
    if {$slack < 0} { dict incr failing $class }
    if {$slack < $near_ps} { dict incr near $class }
    if {![dict exists $worst $class]} {
        dict set worst $class [list $slack $start $end $start_port $end_port]
    }
}

# The banks read into the drain's response registers, whose worst paths come
# from drain_rsp_ready, so the bank read class may own no endpoint. Its worst
# path is then found from the banks.
if {![dict exists $worst bank_read]} {
    set banks [get_cells -filter "ref_name == $flow(macro_master)" *]
    set path_end [lindex [find_timing_paths -path_delay max -scenes ss -from $banks -group_path_count 1] 0]
    set pins [[$path_end path] pins]
    dict set worst bank_read [list [expr {[$path_end slack] * 1e12}] [get_full_name [launch_pin $pins]] \
        [get_full_name [lindex $pins 0]] 0 0]
    dict set endpoints bank_read 0
}

# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------
# Levels count the cells between the launch and the capture, wire share is the
# part of the data path's delay spent between an output pin and the next input
# pin, and the Vt counts are over the same cells.
proc path_figures {start end start_port end_port} {
    set from [expr {$start_port ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    set to   [expr {$end_port ? [list -to [get_ports $end]] : [list -to [get_pins $end]]}]
    with_output_to_variable text { report_checks -path_delay max -scenes ss {*}$from {*}$to -format json }
    if {![regexp {"source_path": \[(.*?)\n  \],} $text found body]} { error "path_classes: no path from $start to $end" }
    set points {}
    foreach item [regexp -all -inline {\{[^{}]*\}} $body] {
        regexp {"instance": "([^"]*)"} $item found instance
        regexp {"cell": "([^"]*)"} $item found cell
        regexp {"arrival": ([-0-9.e+]+)} $item found arrival
        lappend points [list $instance $cell [expr {$arrival * 1e12}]]
    }
    set wire 0.0
    set levels 0
    set vt [dict create R 0 L 0 SL 0]
    set previous {}
    foreach point $points {
        lassign $point instance cell arrival
        if {$previous ne ""} {
            lassign $previous last_instance last_cell last_arrival
            set delta [expr {$arrival - $last_arrival}]
            if {$instance eq $last_instance && $instance ne ""} {
                if {![regexp {^(SDF|DFF)} $cell]} {
                    incr levels
                    dict incr vt [lindex [split $cell _] end]
                }
            } else {
                set wire [expr {$wire + $delta}]
            }
        }
        set previous $point
    }
    set total [expr {[lindex $points end 2] - [lindex $points 0 2]}]
    list $levels [expr {$total > 0 ? 100.0 * $wire / $total : 0.0}] $total $vt
}

set report [open $build/$stage.path_classes.rpt w]
puts $report "# Worst setup path at SS by class, $stage, one path to each endpoint"
puts $report [format "%-28s %8s %6s %6s %9s %6s %6s %10s  %s" class slack_ps failing near endpoints levels wire_% path_ps \
    "vt R/L/SL  worst path"]
foreach {key title} $classes {
    if {![dict exists $worst $key]} {
        puts $report [format "%-28s %8s" $title -]
        continue
    }
    lassign [dict get $worst $key] slack start end start_port end_port
    lassign [path_figures $start $end $start_port $end_port] levels wire total vt
    puts $report [format "%-28s %8.1f %6d %6d %9d %6d %6.1f %10.1f  %d/%d/%d  %s -> %s" $title $slack \
        [expr {[dict exists $failing $key] ? [dict get $failing $key] : 0}] \
        [expr {[dict exists $near $key] ? [dict get $near $key] : 0}] [dict get $endpoints $key] \
        $levels $wire $total [dict get $vt R] [dict get $vt L] [dict get $vt SL] $start $end]
}

# ------------------------------------------------------------------------------
# Control port and interrupt
# ------------------------------------------------------------------------------
# The AXI4-Lite and irq paths keep 640 ps inside the block at clk_ctl, so the
# part of that budget each uses is 640 ps less its slack.
puts $report "\n# Control port paths against the 640 ps inside the block"
foreach {title from to} [list \
        "AXI inputs to registers" [list -from [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*} -filter "direction == input"]] {} \
        "registers to AXI outputs" {} [list -to [get_ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*} -filter "direction == output"]] \
        "registers to irq" {} [list -to [get_ports irq]]] {
    set path_end [lindex [find_timing_paths -path_delay max -scenes ss {*}$from {*}$to -group_path_count 1] 0]
    set pins [[$path_end path] pins]
    set slack [expr {[$path_end slack] * 1e12}]
    puts $report [format "%-28s %8.1f ps slack, %6.1f of 640 ps used  %s -> %s" $title $slack [expr {640 - $slack}] \
        [get_full_name [launch_pin $pins]] [get_full_name [lindex $pins 0]]]
}
close $report
puts "path_classes: written to $build/$stage.path_classes.rpt"
