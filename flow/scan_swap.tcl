# ==============================================================================
# scan_swap.tcl: replace plain flops by scan flops
# ==============================================================================

# Every DFFHQNxN becomes SDFHxN of the same flavour; both have only QN.
# SE goes to scan_en at once, and SI takes the flop's own D net until the
# chains are stitched after placement, so no new path appears before then.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
        set target [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$target eq "NULL"} { error "scan_swap: no scan flop for [$master getName]" }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $target $name]
        foreach pin {D CLK QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SI] connect [dict get $nets D]
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
    }
    if {$left} { error "scan_swap: $left plain flops left" }
    puts "scan_swap: $swapped flops replaced by scan flops"
    return $swapped
}
