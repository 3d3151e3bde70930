# ============================================================================
# equiv.tcl  Proves a netlist equal to the RTL
# ============================================================================

# Arguments: name=value settings, then the RTL files
set settings [dict create top kazbek_sru netlist "" stages build/synth/stages out build/synth/equiv \
                  threads 4 parameters "" include "" wall 3600 scan_outputs scan_out renames ""]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
set top     [dict get $settings top]
set netlist [dict get $settings netlist]
set stages  [dict get $settings stages]
set tools   [file dirname [info script]]
source $tools/libraries.tcl

proc fail {text} {
    puts stderr "equiv: $text"
    exit 1
}
foreach path [list $netlist $stages/hints.lec] {
    if {![file exists $path]} { fail "$path is missing" }
}

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so the run goes into the real folder with its inputs one below.
file mkdir [dict get $settings out]
set run [file join [exec realpath [dict get $settings out]] [file rootname [file tail $netlist]]]
file delete -force $run
file mkdir $run/in

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------

set options {}
foreach library $libraries {
    lappend options --lib $library
}
foreach assignment [dict get $settings parameters] {
    lappend options -G $assignment
}
foreach folder [dict get $settings include] {
    lappend options -I $folder
}
foreach port [dict get $settings scan_outputs] {
    lappend options --remove-port $port
}
if {[catch {exec gatesyn ref --top $top {*}$options --findings $run/in/ref.findings -o $run/in/ref.v \
                 {*}$sources >& $run/ref.log} message]} {
    fail "the reference was not written ($message); see $run/ref.log"
}

# Scan outputs are added at layout, so they leave the netlist copy too.
exec tclsh $tools/remove_ports.tcl $netlist $run/in/net.v $top {*}[dict get $settings scan_outputs]
file copy $stages $run/in/stages

# Registers that a metal-only change built from spare flops take the names
# that synthesis gave them, so the proof pairs them by name as it pairs the
# rest. Each line of the renames file holds the instance and its new name.
if {[dict get $settings renames] ne ""} {
    set channel [open $run/in/net.v]
    set text [read $channel]
    close $channel
    set channel [open [dict get $settings renames]]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line instance name
        set pattern "(\\s)[string map {. \\. $ \\$ [ \\[ ] \\]} $instance](\\s*\\()"
        if {[regsub -all $pattern $text "\\1\\\\[string map {\\ \\\\ & \\&} $name] \\2" text] != 1} {
            fail "instance $instance of [dict get $settings renames] is not found once in $netlist"
        }
    }
    close $channel
    set channel [open $run/in/net.v w]
    puts -nonewline $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# An x of the RTL may take any value that serves where the reference names
# one, as an index past the end of an array gives.
set golden_x free
set findings [open $run/in/ref.findings]
foreach line [split [read $findings] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

# Physical cells of the layout have no logic and no Liberty view.
set quoted [lmap library $libraries { format '%s' $library }]
set job [open $run/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: [dict get $settings threads]"
puts $job "budget_wall_s: [dict get $settings wall]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
cd $run
set status [catch {exec eqcheck --config job.yaml >& run.log} message options]
set code 0
if {$status} {
    set code 1
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
        set code [lindex [dict get $options -errorcode] 2]
    }
}
set log [open run.log]
foreach line [split [read $log] "\n"] {
    if {[regexp {Verdict|Found difference|diagnosis} $line]} { puts $line }
}
close $log
if {$code != 0} {
    fail "no proof for $netlist (exit $code); see $run/eqcheck.log"
}
puts "equiv: $netlist is equal to the RTL"
