# ============================================================================
# remove_ports.tcl  Copies a netlist with top outputs turned into wires
# ============================================================================

lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# Header of the top module
set start [string first "module $top" $text]
if {$start < 0} {
    set start [string first "module \\$top " $text]
}
if {$start < 0} {
    puts stderr "remove_ports: no module $top in $source"
    exit 1
}
set close [string first ";" $text $start]
set header [string range $text $start $close]
set body [string range $text [expr {$close + 1}] end]
set before [string range $text 0 [expr {$start - 1}]]

# Each port leaves the header list and its output declaration becomes a wire
foreach port $ports {
    set count [regsub -all "(\[(,\\s\])$port\\s*,\\s*" $header {\1} header]
    incr count [regsub -all ",\\s*$port\\s*\\)" $header ")" header]
    set declarations [regsub -all "\\moutput(\\s+(wire\\s+)?(\\\[\[^\]\]*\\\])?\\s*)$port\\s*;" $body "wire\\1$port;" body]
    if {$count != 1 || $declarations != 1} {
        puts stderr "remove_ports: output $port found $count times in the header and declared $declarations times"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel "$before$header$body"
close $channel
