# ==============================================================================
# views.tcl: abstract, budget arrivals and one corner's timing model
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
if {[info exists ::env(VIEWS_THREADS)]} {
    set_thread_count $::env(VIEWS_THREADS)
}

set views $::env(VIEWS)
set view  $::env(VIEW)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$flow(macro_master).lef

# One corner alone in the session, parasitics ahead of the constraints
proc load_corner {corner} {
    global build views flow
    foreach file [corner_libraries [string toupper $corner]] {
        read_liberty $file
    }
    read_db $build/final.odb
    set ::clock_tree_built 1
    read_spef $views/$flow(top).spef
}

proc rising_arrival {clock pin} {
    with_output_to_variable report { report_arrival -digits 2 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "views: no rising arrival of $clock at [get_full_name $pin]: $report"
    }
    return [list $early $late]
}

proc read_clean_constraints {file} {
    with_output_to_variable text { read_sdc $file }
    puts -nonewline $text
    if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $text line]} {
        error "views: $file has constraints that match nothing: $line"
    }
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
if {$view eq "abstract"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $views/$flow(top).lef

# ------------------------------------------------------------------------------
# Budget arrivals
# ------------------------------------------------------------------------------
# The mode's own constraints, read without their driving cells as the hand-off
# copy will be, give the reference register of each budget clock. Its early and
# late rising arrival at this corner are written out for the hand-off copy.
} elseif {$view eq "arrival"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    load_corner $corner

    set source_file $::env(MODE_SDC)
    set handle [open $source_file]
    set text [read $handle]
    close $handle
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index $line end] eq "\\"} {
                error "views: continued set_driving_cell line in $source_file"
            }
            continue
        }
        lappend kept $line
    }
    set budget_file $views/$flow(top).$mode.$corner.budgets.sdc
    set handle [open $budget_file w]
    puts $handle [join $kept "\n"]
    close $handle
    read_clean_constraints $budget_file

    set clocks [lsort -unique [lmap {whole name} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] {set name}]]
    set handle [open $views/$flow(top).$mode.$corner.arrivals w]
    foreach clock $clocks {
        set words [at_mean_arrival $clock]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "views: no reference register for $clock: $words"
        }
        set pin [lindex $words 3]
        lassign [rising_arrival $clock $pin] early late

        # The timer adds a generated clock's latency up to its own pin to every
        # external delay, so the arrival counts from that pin.
        set source_pin ""
        if {[get_property [get_clocks $clock] is_generated]} {
            set source_pin [get_property [get_clocks $clock] sources]
            lassign [rising_arrival $clock $source_pin] source_early source_late
            set early [expr {$early - $source_early}]
            set late  [expr {$late - $source_late}]
            set source_pin [get_full_name $source_pin]
        }
        puts $handle [list $clock $corner [get_full_name $pin] $source_pin $early $late]
        puts [format "arrival %-8s %s early %7.2f late %7.2f at %s from %s" $clock $corner $early $late \
                  [get_full_name $pin] $source_pin]
    }
    close $handle

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The hand-off constraints have no driving cell, which the model would count
# into every arc from the clock port.
#
# The shift model is written with scan_en free. The model writer moves checks
# into scan flops whose SE is held by case analysis (drain_rsp_ready setup by
# 9.4 ps at SS), while the same session's path report and the plain timer's
# model writer stay put. Held at 1, scan_en only selects SI, which is timed
# either way, and opens the clock gates, which pass the clock as in function.
# The top holds the pin itself in its shift mode.
} else {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    load_corner $corner
    read_clean_constraints $views/$flow(top).$mode.sdc
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    write_timing_model -library_name $flow(top)_${mode}_$corner -cell_name $flow(top) \
        $views/$flow(top)_${mode}_$corner.lib
}
