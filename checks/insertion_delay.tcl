# ============================================================================
# insertion_delay.tcl  Clock insertion delay at SS per clock
# ============================================================================

# Settings from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL insertion_delay: cannot run: $name is not set"
    exit 2
  }
  return $default
}

set def_file    [setting CHECK_DEF]
set sdc_file    [setting CHECK_SDC]
set parasitics  [setting CHECK_PARASITICS placement]
set limits      [setting CHECK_LIMITS "clk 350 clk_ctl 420"]
set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set sequential  [setting CHECK_SEQUENTIAL_LIBERTY $platform/lib/NLDM]
set bank        [setting BANK_MASTER]

foreach path [list $def_file $sdc_file] {
  if {![file exists $path]} {
    puts "FAIL insertion_delay: cannot run: $path not found"
    exit 2
  }
}

# ----------------------------------------------------------------------------
# Libraries at SS
# ----------------------------------------------------------------------------

# A mode that holds the clock gates open needs sequential cells from a copy
# whose gates pass the rising edge (flow/clock_gate_liberty.tcl), or their
# registers go untimed and drop out of the figure.

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$bank.lef

foreach flavor {R L SL} {
  foreach group {AO OA SIMPLE INVBUF} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*.lib.gz]
  }
  read_liberty $sequential/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$bank.lib

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

read_def $def_file

# Parasitics go in before the constraints, whose port budgets time the design
# once as they are read and would leave the wires unloaded otherwise.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  if {[info exists ::env(CHECK_RC_TCL)]} {
    source $::env(CHECK_RC_TCL)
  }
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [setting CHECK_SPEF_OUT build/checks/insertion.spef]
  write_spef $spef_file
  read_spef $spef_file
} else {
  read_spef $parasitics
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Latest rising arrival at every sink
# ----------------------------------------------------------------------------

# Arrivals include the driving cell that the SDC sets on the clock port, so
# the figure is at most that cell's delay (about 25 ps) pessimistic.

proc sink_pins {clock_name} {
  set pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
  if {[get_property [get_clocks $clock_name] is_generated]} {
    return $pins
  }
  # Sinks behind a generated clock also see its master; keep each with its own
  set divided [dict create]
  foreach other [all_clocks] {
    if {[get_name $other] ne $clock_name && [get_property $other is_generated]} {
      foreach pin [all_registers -clock $other -clock_pins] {
        dict set divided [get_full_name $pin] 1
      }
    }
  }
  set kept {}
  foreach pin $pins {
    if {![dict exists $divided [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  return $kept
}

proc latest_arrival {pins} {
  set worst 0.0
  set worst_pin ""
  set least 1e9
  set untimed 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr untimed
      continue
    }
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
    if {$arrival < $least} {
      set least $arrival
    }
  }
  return [list $worst $worst_pin $least $untimed]
}

set failures 0
set sinks [dict create]
set derated [dict create]
foreach {clock_name limit} $limits {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    puts "  miss: clock $clock_name is not defined by $sdc_file"
    incr failures
    continue
  }
  set pins [sink_pins $clock_name]
  if {[llength $pins] == 0} {
    puts "  miss: clock $clock_name reaches no register"
    incr failures
    continue
  }
  dict set sinks $clock_name $pins
  dict set derated $clock_name [lindex [latest_arrival $pins] 0]
}

# OCV derates are margins of the timing checks, not part of the tree's delay
unset_timing_derate

foreach {clock_name limit} $limits {
  if {![dict exists $sinks $clock_name]} {
    continue
  }
  set pins [dict get $sinks $clock_name]
  lassign [latest_arrival $pins] worst worst_pin least untimed
  puts [format "  %-8s %6d sinks, insertion %6.1f ps at %s, earliest %6.1f ps, %6.1f ps with derates (limit %s ps)" \
          $clock_name [llength $pins] $worst $worst_pin $least [dict get $derated $clock_name] $limit]
  puts [format "FIGURE insertion_%s_ps %.1f" $clock_name $worst]
  # A sink without a rising arrival would leave the figure short
  if {$untimed > 0} {
    puts [format "  miss: %s reaches %d sinks without a rising edge" $clock_name $untimed]
    incr failures
  }
  if {$worst > $limit} {
    puts [format "  miss: %s insertion %.1f ps over %s ps" $clock_name $worst $limit]
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL insertion_delay"
  exit 1
}
puts "PASS insertion_delay"
exit 0
