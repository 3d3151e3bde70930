# ============================================================================
# run_random.tcl
# One reset test from a random start state, judged
# ============================================================================

package require json

lassign $argv design_file simulator files log name
lassign [split $name -] test seed
set limit_s 600

# Tops and clock from the design description
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set bench [dict get $design bench top]
set part [dict get $design top]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# Run
set command [list timeout $limit_s {*}$simulator $bench $part $seed $files +test=$test +seed=$seed +period_ns=$period]
set started [clock milliseconds]
set status 0
if {[catch {exec {*}$command >& $log} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Verdict. A failed assertion or $error ends the run with a non-zero status.
set channel [open $log]
set text [read $channel]
close $channel
set verdicts [lsearch -all -inline -regexp [split $text "\n"] {^BENCH }]

set faults {}
if {$status != 0} {
    lappend faults "exit status $status"
}
if {[lindex $verdicts end] ne "BENCH PASS" || [llength $verdicts] != 1} {
    lappend faults "verdicts: [join $verdicts {, }]"
}
if {![regexp -line {^RESET PROBE: .*$} $text probe]} {
    lappend faults "no line from the reset probe"
    set probe ""
}

set title "random start $test seed $seed"
if {[llength $faults] == 0} {
    puts [format "PASS  %-32s %6.1f s  %s" $title $seconds [string range $probe 13 end]]
    exit 0
}
puts [format "FAIL  %-32s %6.1f s  see %s" $title $seconds $log]
foreach fault $faults {
    puts "      $fault"
}
foreach line [lrange [lsearch -all -inline -regexp [split $text "\n"] {ERROR|Error|error}] 0 3] {
    puts "      [string trim $line]"
}
exit 1
