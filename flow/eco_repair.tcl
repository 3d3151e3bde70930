# ==============================================================================
# eco_repair.tcl: timing repair of the paths that the ECO touched
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

load_stage 2_route 1
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Port budgets count from the registers' mean clock arrival, whose reference
# pin is chosen when the constraints are read, so they are read again on the
# extracted tree
read_mode_constraints func $::env(SDC_FILE)
lassign [report_stage 3_repair_before] setup tns hold

# Nets that the ECO did not touch keep their wires, and cells on none of
# the touched nets keep their size
set channel [open $build/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] "\n"] { dict set touched $name 1 }
close $channel

# Spare flops load clock leaves, which moves the clock of every register on
# them, so the data inputs of those registers count as touched too
set endpoints 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match spare_* [[$iterm getInst] getName]]} { set clock 1 }
    }
    if {!$clock} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]]} continue
        foreach pin {D SI} {
            set data [$inst findITerm $pin]
            if {$data ne "NULL" && [$data getNet] ne "NULL"} {
                dict set touched [[$data getNet] getName] 1
                incr endpoints
            }
        }
    }
}
puts "eco_repair: $endpoints data inputs of registers on leaves that spare flops load count as touched"
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held net [$net getName]
}
set free 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set near 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} { set near 1 }
    }
    if {$near} {
        incr free
    } else {
        $inst setDoNotTouch 1
        lappend held inst [$inst getName]
    }
}
puts "eco_repair: [dict size $touched] touched nets and $free cells on them free, [expr {[llength $held] / 2}] nets and cells held"

# Repair what misses or holds less than the flow's margin, on extracted wires
if {$setup < 0 || $hold < $flow(hold_margin)} {
    if {[info commands ::hook_routed_repair] eq ""} {
        error "eco_repair: the router has no repair of a routed design"
    }
    hook_routed_repair
}

# Everything held is still there, and free again
set lost {}
foreach {kind name} $held {
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL"} {
        lappend lost $name
        continue
    }
    $object setDoNotTouch 0
}
if {[llength $lost]} { error "eco_repair: the repair removed held objects: [lrange $lost 0 9]" }
# Gaps that repair cells left get fillers again
filler_placement -prefix FILLER_ $flow(fill_cells)
global_connect
check_placement -verbose
check_supplies
save_stage 3_repair
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_mode_constraints func $::env(SDC_FILE)
report_stage 3_repair
