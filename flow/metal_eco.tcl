# ==============================================================================
# metal_eco.tcl: metal revision change on metal and via layers alone
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set start_build    $::env(START_BUILD)
set metal_revision $::env(METAL_REVISION)

read_libraries
read_db $start_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]
set start_cells [cell_places $block]
set start_pins  [net_pins $block]
set start_count [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Tie swaps
# ------------------------------------------------------------------------------
# Each bit whose value changes moves its net from the tie that drives it to
# the twin beside it. No cell is added, removed or moved.
global_route -start_incremental
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_metal_bit_(\d+)\.u_tie_(high|low)$} [$inst getName] found bit value]} {
        dict set ties $bit $value $inst
    }
}
if {[dict size $ties] != 8} { error "metal_eco: [dict size $ties] metal revision bits found, 8 expected" }

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "metal_eco: [$inst getName] has no output"
}

set swapped 0
foreach bit [lsort -integer [dict keys $ties]] {
    set want [expr {($metal_revision >> $bit) & 1 ? "high" : "low"}]
    set other [expr {$want eq "high" ? "low" : "high"}]
    set driver [tie_output [dict get $ties $bit $other]]
    set twin   [tie_output [dict get $ties $bit $want]]
    set net [$driver getNet]
    if {$net eq "NULL" || ![has_loads $net]} {
        puts "metal_eco: bit $bit already $want"
        continue
    }
    # The ties and the bit's net are held from repair, so they are freed
    # for the swap and held again after it
    foreach object [list [$driver getInst] [$twin getInst] $net] { $object setDoNotTouch 0 }
    set open [$twin getNet]
    if {$open ne "NULL"} { $open setDoNotTouch 0 }
    $driver disconnect
    if {$open ne "NULL"} {
        $twin disconnect
        odb::dbNet_destroy $open
    }
    $twin connect $net
    foreach object [list [$driver getInst] [$twin getInst] $net] { $object setDoNotTouch 1 }
    puts "metal_eco: bit $bit moves from [[$driver getInst] getName] to [[$twin getInst] getName]"
    incr swapped
}
puts "metal_eco: metal revision $metal_revision, $swapped bits moved"

# ------------------------------------------------------------------------------
# Routing of the moved nets
# ------------------------------------------------------------------------------
set touched [touched_nets $block $start_pins]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $build/metal.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect
check_supplies
check_start_places $block $start_cells $build/moved_cells.txt
if {[llength [$block getInsts]] != $start_count} {
    error "metal_eco: [llength [$block getInsts]] cells against $start_count at the start"
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $build/final.drc.rpt
save_stage final
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage final
