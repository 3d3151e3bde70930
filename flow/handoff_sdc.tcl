# ==============================================================================
# handoff_sdc.tcl: mode constraints with budgets resolved to numbers
# ==============================================================================

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh handoff_sdc.tcl MODE_SDC SLOW_ARRIVALS FAST_ARRIVALS OUT"
    exit 2
}
lassign $argv source_file slow_file fast_file out_file

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# ------------------------------------------------------------------------------
# Arrivals at the reference registers
# ------------------------------------------------------------------------------
foreach {file corner} [list $slow_file ss $fast_file ff] {
    foreach line [split [string trim [read_file $file]] "\n"] {
        lassign $line clock found pin source_pin early late
        if {$found ne $corner} {
            error "handoff_sdc: $file holds the $found corner, not $corner"
        }
        set arrival($clock,$corner,early) $early
        set arrival($clock,$corner,late)  $late
        set reference($clock,$corner)     $pin
        set source($clock,$corner)        $source_pin
    }
}

# The timer takes a reference pin's late arrival for maximum delays and its
# early arrival for minimum ones, at inputs and outputs alike.
set side(input,max)  {ss late  +}
set side(input,min)  {ff early +}
set side(output,max) {ss late  -}
set side(output,min) {ff early -}

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------
set clock_of [dict create]
set written {}
set arrivals_written 0
set drivers_noted 0

foreach line [split [read_file $source_file] "\n"] {
    if {[regexp {^(#\s*kazbek_sru\.\S+\.sdc\s+)(.*)$} $line -> name title]} {
        lappend written "$name$title, hand-off copy"
        continue
    }
    if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line]} {
        continue
    }

    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {!$drivers_noted} {
            lappend written "# The top's own cells drive the ports, so no driving cell is set."
            set drivers_noted 1
        }
        continue
    }

    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
        dict set clock_of $variable $clock
        if {$arrivals_written} {
            continue
        }
        lappend written \
            "# Each budget counts from the clock arrival at one reference register, the one" \
            "# nearest the mean arrival of the registers, as it stands in the final" \
            "# database with the parasitics of the SPEF view and no input driver. The" \
            "# arrivals were read there with one corner loaded at a time. Maximum delays" \
            "# take the late SS arrival and minimum delays the early FF arrival, because" \
            "# setup binds at SS and hold at FF, so each check is exact at its own corner." \
            "# At the other corner the budgets move by the difference between the corners," \
            "# which makes input checks pessimistic and output checks optimistic by that" \
            "# much. A generated clock's arrival counts from its own pin, because the timer" \
            "# adds the latency up to that pin to every external delay on the clock."
        foreach key [lsort [array names reference *,ss]] {
            set clock [lindex [split $key ,] 0]
            lappend written [format "#   %-8s SS late %7.2f (FF late %7.2f), FF early %7.2f (SS early %7.2f)" $clock \
                $arrival($clock,ss,late) $arrival($clock,ff,late) $arrival($clock,ff,early) $arrival($clock,ss,early)]
        }
        foreach corner {ss ff} {
            foreach key [lsort [array names reference *,$corner]] {
                set clock [lindex [split $key ,] 0]
                set from [expr {$source($key) eq "" ? "" : " from $source($key)"}]
                lappend written "#   [format {%-8s %s at %s} $clock [string toupper $corner] $reference($key)]$from"
            }
        }
        foreach key [lsort [array names arrival]] {
            lappend written [format "set %-26s %7.2f" "arrival($key)" $arrival($key)]
        }
        set arrivals_written 1
        continue
    }

    if {[regexp {\{\*\}\$(\w+)} $line -> variable] && [dict exists $clock_of $variable]} {
        set pattern {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+|\$\w+)\s+(.*)$}
        if {![regexp $pattern $line -> indent direction variable bound budget rest]} {
            error "handoff_sdc: cannot resolve: $line"
        }
        set clock [dict get $clock_of $variable]
        lassign $side($direction,$bound) corner edge sign
        if {![info exists arrival($clock,$corner,$edge)]} {
            error "handoff_sdc: no $corner arrival of $clock for: $line"
        }
        set expression "\[expr {$budget $sign \$arrival($clock,$corner,$edge)}\]"
        lappend written "${indent}set_${direction}_delay -clock $clock -$bound $expression $rest"
        continue
    }

    lappend written $line
}

# ------------------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------------------
set text [join $written "\n"]
if {!$arrivals_written} {
    error "handoff_sdc: $source_file has no budget clock"
}
foreach pattern {at_mean_arrival mean_clock_arrival signoff/sdc.tcl set_driving_cell} {
    if {[string first $pattern $text] >= 0} {
        error "handoff_sdc: $pattern is left in the hand-off copy"
    }
}
dict for {variable clock} $clock_of {
    if {[string first "\$$variable" $text] >= 0} {
        error "handoff_sdc: \$$variable is still used in the hand-off copy"
    }
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
puts "handoff_sdc: wrote $out_file"
