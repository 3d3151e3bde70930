# ============================================================================
# def_netlist.tcl  Verilog netlist of a DEF for simulation
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {CHECK_DEF CHECK_NETLIST BANK_MASTER} {
  if {![info exists ::env($name)]} {
    puts "FAIL def_netlist: cannot run: $name is not set"
    exit 2
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL def_netlist: cannot run: $::env(CHECK_DEF) not found"
  exit 2
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_def $::env(CHECK_DEF)

# A net that shares its name with an instance is no legal Verilog; such nets
# take a suffix here and are counted, since the flow's own netlist has them too.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "def_netlist: $renamed nets named like an instance"
write_verilog $::env(CHECK_NETLIST)
exit 0
