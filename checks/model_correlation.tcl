# ============================================================================
# model_correlation.tcl  Liberty models against the block's own timing
# ============================================================================

# Figures in ps at the block's pins, with ideal input edges and the SDC's
# loads: setup and hold that an input needs around the clk edge, and the
# clock-to-output range of an output, each the worst over its class's bits.
# Uncertainty is the top's own and is left out on both sides.

# Largest difference allowed between model and block. It stays under the
# specification's 8 ps hold uncertainty, so a model error within it is covered
# at the top.
set tolerance_ps 5.0

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL model_correlation: cannot run: $name is not set"
    exit 2
  }
  return $default
}

set role [setting CORRELATION_ROLE]

# ----------------------------------------------------------------------------
# Port classes
# ----------------------------------------------------------------------------

set classes {
  element_in   input  {elem_valid elem_data* elem_mask* elem_head* elem_last}
  element_out  output {elem_ready}
  drain_in     input  {drain_req_valid drain_req_row* drain_rsp_ready}
  drain_out    output {drain_req_ready drain_rsp_valid drain_rsp_data*}
  control_in   input  {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}
  control_out  output {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}
  irq          output {irq}
  ctl_phase    output {ctl_phase}
  scan_in      input  {scan_in*}
  scan_out     output {scan_out*}
}

# Classes that must be timed in each mode
set required(func)  {element_in element_out drain_in drain_out control_in control_out irq ctl_phase}
set required(shift) {scan_in scan_out}

# ----------------------------------------------------------------------------
# Path figures from the timer's report
# ----------------------------------------------------------------------------

proc path_time {path pattern what} {
  if {![regexp -line $pattern $path -> value]} {
    error "model_correlation: no $what in a path: [string range $path 0 200]"
  }
  return $value
}

# Worst path of every group, in ps. The port time is that of an input's own
# row. A generated clock's latency up to its pin starts both the input and
# the capture, and the common path credit between them is taken back out,
# because the top's data does not come through that latency.
proc worst_paths {direction bound ports} {
  global report_file
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  report_checks $option $ports -path_delay $bound -group_path_count 1 -endpoint_path_count 1 \
    -format full -digits 3 > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle

  set paths {}
  set starts [lmap pair [regexp -all -indices -inline {(?n)^Startpoint: } $text] {lindex $pair 0}]
  lappend starts [string length $text]
  foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
    set path [string range $text $from [expr {$to - 1}]]
    set start [path_time $path {^Startpoint: (\S+)} startpoint]
    set end [path_time $path {^Endpoint: (\S+)} endpoint]
    set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $path]
    if {[llength $edges] != 4} {
      error "model_correlation: path from $start to $end has no launch and capture edge"
    }
    set port ""
    if {$direction eq "input"} {
      set port [path_time $path {^\s*\S+\s+(-?[0-9.]+)\s+[v^]\s+\S+ \(in\)} "input row"]
    }
    set credit 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $path -> credit
    lappend paths [dict create \
      name     [expr {$direction eq "input" ? $start : $end}] \
      launch   [lindex $edges 1] \
      capture  [lindex $edges 3] \
      port     $port \
      credit   $credit \
      arrival  [path_time $path {^\s*(-?[0-9.]+)\s+data arrival time} "data arrival"] \
      slack    [path_time $path {^\s*(-?[0-9.]+)\s+slack} slack]]
  }
  return $paths
}

# One line per class and figure: class figure value pin
proc measure_classes {wanted} {
  global classes
  set lines {}
  foreach {class direction patterns} $classes {
    if {$direction ne $wanted} {
      continue
    }
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      error "model_correlation: class $class matches no port"
    }
    if {$direction eq "input"} {
      set figures {setup max hold min}
    } else {
      set figures {output_max max output_min min}
    }
    foreach {figure bound} $figures {
      set worst ""
      set worst_pin ""
      foreach path [worst_paths $direction $bound $ports] {
        dict with path {
          switch $figure {
            setup      { set value [expr {$capture - $port - $slack + $credit}] }
            hold       { set value [expr {$port - $capture - $slack - $credit}] }
            output_max { set value [expr {$arrival - $launch}] }
            output_min { set value [expr {$arrival - $launch}] }
          }
        }
        set larger [expr {$worst eq "" || ($figure eq "output_min" ? $value < $worst : $value > $worst)}]
        if {$larger} {
          set worst $value
          set worst_pin $name
        }
      }
      if {$worst eq ""} {
        lappend lines [list $class $figure none -]
      } else {
        lappend lines [list $class $figure [format %.2f $worst] $worst_pin]
      }
    }
  }
  return $lines
}

proc write_lines {file lines} {
  set handle [open $file w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

# Uncertainty off on both sides
proc clear_uncertainty {} {
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
    foreach other [all_clocks] {
      set_clock_uncertainty -from $clock -to $other 0
    }
  }
}

# ----------------------------------------------------------------------------
# Block: the final database at one corner, with the hand-off SDC
# ----------------------------------------------------------------------------

if {$role eq "block"} {
  set mode   [setting CORRELATION_MODE]
  set corner [setting CORRELATION_CORNER]
  set sdc    [setting CORRELATION_SDC]
  set out    [setting CORRELATION_OUT]
  set report_file $out.paths
  source [file join [file dirname [info script]] .. flow common.tcl]
  set_thread_count [setting CORRELATION_THREADS 2]

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flow(vt_flavours) {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/$flow(macro_master).lef
  foreach file [corner_libraries [string toupper $corner]] {
    read_liberty $file
  }
  read_db $build/final.odb
  set ::clock_tree_built 1
  read_spef [setting CORRELATION_SPEF]

  with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $text line]} {
    puts "FAIL model_correlation: $sdc: $line"
    exit 1
  }
  set_propagated_clock [all_clocks]
  clear_uncertainty

  # Checks at the inputs carry the block's derates, as the model's do. Delays
  # out of the block are nominal in the model, since the top derates them as
  # it derates every cell.
  set lines [measure_classes input]
  unset_timing_derate
  lappend lines {*}[measure_classes output]

  # Latest rising clock arrival at any register
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && $value > $latest} {
      set latest $value
    }
  }
  lappend lines [list clock insertion [format %.2f $latest] -]
  write_lines $out $lines
  puts "model_correlation: wrote $out"
  exit 0
}

# ----------------------------------------------------------------------------
# Model: the Liberty cell alone in a plain timer
# ----------------------------------------------------------------------------

if {$role eq "model"} {
  set mode    [setting CORRELATION_MODE]
  set library [setting CORRELATION_LIBERTY]
  set netlist [setting CORRELATION_NETLIST]
  set sdc     [setting CORRELATION_SDC]
  set out     [setting CORRELATION_OUT]
  set top     [setting LEVEL_TOP]
  set report_file $out.paths
  set folder  [file dirname $out]

  # Wrapper with the block's ports, from the routed netlist's header
  set handle [open $netlist]
  set declarations {}
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*(wire|[A-Za-z_]\w*\s+[A-Za-z_\\])} $line] && [llength $names]} {
      break
    }
  }
  close $handle
  if {[llength $names] == 0} {
    error "model_correlation: no ports in $netlist"
  }
  set wrapper $folder/[file rootname [file tail $out]].wrapper.v
  set handle [open $wrapper w]
  puts $handle "module ${top}_model ([join $names {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $top block ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_liberty $library
  read_verilog $wrapper
  link_design ${top}_model

  # The SDC's port clock and loads; the model holds the rest. A period that
  # the SDC sets once as a number is set here too, so that the clock reads it.
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {[regexp {^\s*(create_clock|set_load)\s} $line] || [regexp {^\s*set\s+\w+_period\s+[0-9.]+\s*$} $line]} {
      eval $line
    }
  }
  if {[llength [all_clocks]] != 1} {
    error "model_correlation: $sdc gives [llength [all_clocks]] port clocks"
  }
  set_propagated_clock [all_clocks]
  set clock [lindex [all_clocks] 0]
  set_input_delay 0 -clock $clock [delete_from_list [all_inputs] [get_ports clk]]
  set_output_delay 0 -clock $clock [all_outputs]
  set lines [measure_classes input]
  lappend lines {*}[measure_classes output]

  # Clock tree path at an ideal clock edge
  set handle [open $library]
  set text [read $handle]
  close $handle
  foreach {figure type} {insertion max_clock_tree_path insertion_min min_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $type]
    if {![regexp $pattern $text -> template values]} {
      error "model_correlation: no $type in $library"
    }
    set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"} $template]
    if {![regexp $pattern $text -> index]} {
      error "model_correlation: no template $template in $library"
    }
    if {[lindex [split $index ,] 0] != 0} {
      error "model_correlation: $type starts at a slew of [lindex [split $index ,] 0], not 0"
    }
    lappend lines [list clock $figure [format %.2f [lindex [split $values ,] 0]] -]
  }
  write_lines $out $lines
  puts "model_correlation: wrote $out"
  exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

if {$role ne "compare"} {
  puts "FAIL model_correlation: cannot run: unknown role $role"
  exit 2
}

proc read_figures {file} {
  if {![file exists $file]} {
    puts "FAIL model_correlation: cannot run: $file not found"
    exit 2
  }
  set figures [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line class figure value pin
    dict set figures $class,$figure [list $value $pin]
  }
  close $handle
  return $figures
}

set mode   [setting CORRELATION_MODE]
set model  [read_figures [setting CORRELATION_MODEL_FIGURES]]
set block  [read_figures [setting CORRELATION_BLOCK_FIGURES]]
set title  [setting CORRELATION_TITLE]

# The SS insertion delay is measured by the insertion delay check; other
# corners by the block session, in the same way.
set insertion_log [setting CORRELATION_INSERTION_LOG none]
if {$insertion_log ne "none"} {
  if {![file exists $insertion_log]} {
    puts "FAIL model_correlation: cannot run: $insertion_log not found"
    exit 2
  }
  set handle [open $insertion_log]
  set text [read $handle]
  close $handle
  set measured {}
  foreach {whole value} [regexp -all -inline {FIGURE insertion_\S+_ps ([-0-9.]+)} $text] {
    lappend measured $value
  }
  if {[llength $measured] == 0} {
    puts "FAIL model_correlation: cannot run: no insertion figure in $insertion_log"
    exit 2
  }
  dict set block clock,insertion [list [tcl::mathfunc::max {*}$measured] insertion_delay.tcl]
}

set failures 0
puts "$title, tolerance $tolerance_ps ps"
puts [format "  %-12s %-11s %9s %9s %8s  %s" class figure model block difference "worst bit (block)"]
set rows {}
foreach {class direction patterns} $classes {
  if {$direction eq "input"} {
    lappend rows $class setup $class hold
  } else {
    lappend rows $class output_max $class output_min
  }
}
lappend rows clock insertion
foreach {class figure} $rows {
  set key $class,$figure
  if {![dict exists $model $key] || ![dict exists $block $key]} {
    puts "  miss: $key is missing from a figure file"
    incr failures
    continue
  }
  lassign [dict get $model $key] model_value
  lassign [dict get $block $key] block_value pin
  if {$model_value eq "none" && $block_value eq "none"} {
    set must [expr {$class in $required($mode)}]
    puts [format "  %-12s %-11s %9s %9s %8s  %s" $class $figure none none - [expr {$must ? "miss" : ""}]]
    incr failures $must
    continue
  }
  if {$model_value eq "none" || $block_value eq "none"} {
    puts [format "  %-12s %-11s %9s %9s %8s  miss: timed on one side only" $class $figure $model_value $block_value -]
    incr failures
    continue
  }
  set difference [expr {$model_value - $block_value}]
  set mark ""
  if {abs($difference) > $tolerance_ps} {
    set mark "  miss"
    incr failures
  }
  puts [format "  %-12s %-11s %9.2f %9.2f %8.2f  %s%s" $class $figure $model_value $block_value $difference $pin $mark]
}

if {$failures > 0} {
  puts "FAIL model_correlation: $title: $failures figures beyond $tolerance_ps ps or missing"
  exit 1
}
puts "PASS model_correlation: $title"
exit 0
