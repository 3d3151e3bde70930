# ============================================================================
# view_sdc_read.tcl  Hand-off constraints read in a plain timer
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL view_sdc_read: cannot run: $name is not set"
    exit 2
  }
  return $::env($name)
}

set platform [setting PLATFORM_DIR]
set netlist  [setting CHECK_NETLIST]
set spef     [setting CHECK_SPEF]
set sdc      [setting CHECK_SDC]
set corner   [setting CHECK_CORNER]
set top      [setting LEVEL_TOP]
set bank     [setting BANK_MASTER]

foreach path [list $netlist $spef $sdc] {
  if {![file exists $path]} {
    puts "FAIL view_sdc_read: cannot run: $path not found"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Kit Liberty, routed netlist and parasitics
# ----------------------------------------------------------------------------

set folder $platform/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $folder/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $folder/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  read_liberty $folder/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $folder/$bank.lib
read_verilog $netlist
link_design $top
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while reading counts, since a name that matches nothing is
# only a warning in the timer.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$status} {
  puts "  miss: $sdc stops the timer: $message"
  puts "FAIL view_sdc_read"
  exit 1
}
set_propagated_clock [all_clocks]

set warnings [regexp -all -inline -line {^.*(Warning|Error|not found|matches nothing).*$} $text]
set failures 0
foreach {line match} $warnings {
  puts "  miss: $line"
  incr failures
}
if {[llength [all_clocks]] == 0} {
  puts "  miss: $sdc defines no clock"
  incr failures
}

puts [format "  %s at %s: %d clocks, worst setup %.1f ps, worst hold %.1f ps" [file tail $sdc] $corner \
        [llength [all_clocks]] [worst_slack -max] [worst_slack -min]]
if {$failures > 0} {
  puts "FAIL view_sdc_read"
  exit 1
}
puts "PASS view_sdc_read"
exit 0
