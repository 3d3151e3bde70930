# ============================================================================
# run_bench.tcl
# One bench run at a given lane count, judged
# ============================================================================

package require json

lassign $argv design_file program log lanes index
set limit_s 600

# Run from the design description
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set runs [dict get $design bench plusargs]
if {$index < 0 || $index >= [llength $runs]} {
    puts "lanes $lanes: no run $index in $design_file"
    exit 1
}
set plusargs [lindex $runs $index]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

# Run
set command [list timeout $limit_s $program +verilator+seed+1 {*}$plusargs +lanes=$lanes +period_ns=$period]
set started [clock milliseconds]
set status 0
if {[catch {exec {*}$command >& $log} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Verdict
set channel [open $log]
set text [read $channel]
close $channel
# The simulator's own report follows the bench's last line
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^(- |$)}]

set faults {}
if {$status != 0} {
    lappend faults "exit status $status"
}
if {[regexp -line {^.*BENCH FAIL.*$} $text line]} {
    lappend faults $line
}
if {[regexp -line {^.*(%Error|Assertion failed|\$error).*$} $text line]} {
    lappend faults [string trim $line]
}
if {[lindex $lines end] ne "BENCH PASS"} {
    lappend faults "last line is not BENCH PASS"
}

set name "lanes $lanes [join $plusargs { }]"
if {[llength $faults] == 0} {
    puts [format "PASS  %-40s %6.1f s" $name $seconds]
    exit 0
}
puts [format "FAIL  %-40s %6.1f s  see %s" $name $seconds $log]
foreach fault [lrange $faults 0 3] {
    puts "      $fault"
}
exit 1
