# ==============================================================================
# clock_gate_liberty.tcl: sequential Liberty with held-open clock gates mended
# ==============================================================================

# The kit's ICG cells carry two combinational_fall arcs from CLK to GCLK under a
# when condition beside the plain arc that passes both edges. With ENA or SE
# held at 1, the timer takes the first condition as true and drops the plain
# arc, so no rising edge reaches the gated registers. The copy leaves out the
# two conditional arcs. The plain arc holds the same fall table as the first
# of them, so only the held-open case changes.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh clock_gate_liberty.tcl KIT_LIBERTY OUT"
    exit 2
}
lassign $argv source_file out_file

set handle [open $source_file]
set lines [split [read $handle] "\n"]
close $handle

# Group copy
set kept {}
set cell ""
set pin ""
set gates 0
set removed 0
set count [llength $lines]
for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set pin ""
        if {[string match ICG* $cell]} {
            incr gates
        }
    }
    regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin

    if {[string match ICG* $cell] && $pin eq "GCLK" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set depth 0
        set group {}
        for {set last $index} {$last < $count} {incr last} {
            set text [lindex $lines $last]
            lappend group $text
            incr depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
            if {$depth == 0} {
                break
            }
        }
        set body [join $group "\n"]
        if {[regexp {timing_type\s*:\s*combinational_fall\s*;} $body] && [regexp {\mwhen\s*:} $body]} {
            incr removed
            set index $last
            continue
        }
    }
    lappend kept $line
}

# Every gate loses exactly its two conditional arcs
if {$gates == 0 || $removed != 2 * $gates} {
    puts stderr "clock_gate_liberty: $source_file has $gates ICG cells and $removed conditional GCLK arcs"
    exit 1
}

file mkdir [file dirname $out_file]
set handle [open $out_file w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "clock_gate_liberty: $out_file, $removed arcs left out of $gates clock gates"
