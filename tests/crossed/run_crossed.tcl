# ============================================================================
# run_crossed.tcl
# One bench run against a build of either depth, judged
# ============================================================================

package require json

# expect is pass for a build of the bench's own depth and fail for the other
lassign $argv design_file program log expect index pairing
set limit_s 600

# Run from the design description
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set runs [dict get $design bench plusargs]
if {$index < 0 || $index >= [llength $runs]} {
    puts "crossed: no run $index in $design_file"
    exit 1
}
set plusargs [lindex $runs $index]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

set command [list timeout $limit_s $program +verilator+seed+1 {*}$plusargs +period_ns=$period]
set started [clock milliseconds]
set status 0
if {[catch {exec {*}$command >& $log} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set channel [open $log]
set text [read $channel]
close $channel
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^(- |$|SIGNOFF )}]
set errors [lsearch -all -inline -regexp $lines {^ERROR }]

# A pass ends on BENCH PASS with no error. A failure must be the bench's own
# verdict, so that a crash or a time-out is not taken for a caught build.
set passed [expr {$status == 0 && [lindex $lines end] eq "BENCH PASS" && [llength $errors] == 0}]
set failed [expr {[llength [lsearch -all -regexp $lines {^BENCH FAIL}]] == 1 && [llength $errors] > 0}]

set name "$pairing [join $plusargs { }]"
if {$expect eq "pass" && $passed} {
    puts [format "PASS  %-38s passed as expected  %6.1f s" $name $seconds]
    exit 0
}
if {$expect eq "fail" && $failed} {
    puts [format "PASS  %-38s failed as expected  %6.1f s  %d errors, first: %s" $name $seconds [llength $errors] \
              [string range [lindex $errors 0] 6 end]]
    exit 0
}
puts [format "FAIL  %-38s expected to %s  %6.1f s  see %s" $name $expect $seconds $log]
foreach line [lrange $errors 0 2] {
    puts "      $line"
}
exit 1
