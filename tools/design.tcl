# ============================================================================
# design.tcl  Prints one field of design.json
# ============================================================================

package require json

lassign $argv path field
set channel [open $path]
set design [json::json2dict [read $channel]]
close $channel

set value [dict get $design $field]
if {$field in {files inc}} {
    puts [join $value " "]
} else {
    puts $value
}
