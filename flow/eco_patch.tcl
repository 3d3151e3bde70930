# ==============================================================================
# eco_patch.tcl: logic patch and spare islands on the released database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set start_build $::env(START_BUILD)
set patch_file  $::env(PATCH_FILE)

read_libraries
read_db $start_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]

# The start's placement and connections, to judge the edits against
set start_cells [cell_places $block]
set start_pins  [net_pins $block]

# Global routing follows every edit from here, on the start's guides
global_route -start_incremental
remove_fillers

# ------------------------------------------------------------------------------
# Logic patch
# ------------------------------------------------------------------------------
# A pin of a register, a bank or a port, or a net of the patch
proc patch_net {block reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        port {
            # Logic meets an input behind its port buffer, as in the start
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco_patch: no port $name" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
            return $net
        }
        inst {
            set inst [find_inst $block $name]
            if {$inst eq "NULL"} { error "eco_patch: no instance $name" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco_patch: no pin $name/$pin" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_$pin"]
                $iterm connect $net
            }
            return $net
        }
    }
    error "eco_patch: unknown reference $reference"
}

# New cells first, then their pins, then the register inputs that move to
# the new cones
set channel [open $patch_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set db [ord::get_db]
set new_cells {}
set old_nets {}
foreach line $lines {
    if {[string match "#*" $line]} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {
            lassign $fields kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco_patch: no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            if {$inst eq "NULL"} { error "eco_patch: cannot create $name" }
            lappend new_cells $inst
        }
        pin {
            set inst [$block findInst [lindex $fields 1]]
            [$inst findITerm [lindex $fields 2]] connect [patch_net $block [lrange $fields 3 end]]
        }
        endpoint {
            set inst [find_inst $block [lindex $fields 1]]
            if {$inst eq "NULL"} { error "eco_patch: no register [lindex $fields 1]" }
            set iterm [$inst findITerm [lindex $fields 2]]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [patch_net $block [lrange $fields 3 end]]
            if {$old ne "NULL"} { lappend old_nets $old }
        }
        default { error "eco_patch: unparsed line: $line" }
    }
}

# Logic that only fed the old cones goes, back to registers and ports
set replaced [sweep_dead_logic $block $old_nets]
set channel [open $build/replaced_cells.txt w]
foreach line $replaced { puts $channel $line }
close $channel
puts "eco_patch: [llength $new_cells] cells added, [llength $replaced] cells replaced"

# Each new cell starts at the centre of what it connects to, then goes to
# the nearest free sites with every start cell held in place
seed_places $block $new_cells
legalize_new_cells $block $new_cells
pair_metal_ties $block

# The metal revision ties keep their own nets through every repair
foreach inst [$block getInsts] {
    if {[regexp {u_metal_bit_\d+} [$inst getName]]} {
        set_dont_touch [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} { set_dont_touch [[$iterm getNet] getName] }
        }
    }
}

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------
insert_spare_islands $build/spare_islands.csv
spare_report

# ------------------------------------------------------------------------------
# Fill, supplies and the placement check
# ------------------------------------------------------------------------------
filler_placement -prefix FILLER_ $flow(fill_cells)
global_connect
check_placement -verbose
check_start_places $block $start_cells $build/moved_cells.txt
save_stage 1_patch

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------
set touched [touched_nets $block $start_pins]
set channel [open $build/touched_nets.txt w]
foreach net $touched { puts $channel [$net getName] }
close $channel
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_patch: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $build/2_route.congestion.rpt
detailed_route -output_drc $build/2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $build/2_route.antenna.rpt]
if {$antennas} {
    puts "eco_patch: $antennas antenna violations after the route, repairing"
    repair_antennas
    detailed_route -output_drc $build/2_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}
global_connect
check_supplies
save_stage 2_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_mode_constraints func $::env(SDC_FILE)
report_stage 2_route
