# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================

# Driver of a net through buffers and inverters: {kind object}, kind is
# port, inst or none
proc trace_driver {net} {
    for {set hops 0} {$hops < 16} {incr hops} {
        if {$net eq "NULL"} { return [list none {}] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none {}] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return [list inst $inst] }
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set next [$iterm getNet] }
        }
        set net $next
    }
    return [list none {}]
}

# Clock domain of a flop: ctl when its clock comes from the gate whose test
# enable is test_mode, else core
proc flop_domain {flop} {
    lassign [trace_driver [[$flop findITerm CLK] getNet]] kind object
    if {$kind ne "inst" || ![string match ICG* [[$object getMaster] getName]]} { return core }
    lassign [trace_driver [[$object findITerm SE] getNet]] kind port
    if {$kind eq "port" && [$port getName] eq "test_mode"} { return ctl }
    return core
}

# First stage of a reset synchronizer: D comes straight from an asynchronous pin
proc is_sync_first {flop} {
    global flow
    lassign [trace_driver [[$flop findITerm D] getNet]] kind port
    expr {$kind eq "port" && [$port getName] in $flow(async_ports)}
}

proc flop_center {flop} {
    set box [$flop getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through a band: east along its upper half, back west along the lower
proc band_order {flops} {
    set points [lmap flop $flops { list $flop {*}[flop_center $flop] }]
    set points [lsort -integer -decreasing -index 2 $points]
    set half [expr {[llength $points] / 2}]
    set upper [lsort -integer -increasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
    set lower [lsort -integer -decreasing -index 1 [lrange $points $half end]]
    lmap point [concat $upper $lower] { lindex $point 0 }
}

proc new_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc stitch_scan_chains {report} {
    global flow
    set block  [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $flow(scan_port_buffer)]
    set chains $flow(scan_chains)

    set flops {}
    set syncs {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[is_sync_first $inst]} { lappend syncs $inst } else { lappend flops $inst }
    }
    set total [expr {[llength $flops] + [llength $syncs]}]
    if {[llength $syncs] > $chains} { error "scan_stitch: more synchronizers than chains" }

    # Chain lengths differ by one flop at most
    set sizes {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend sizes [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    }

    # A synchronizer's first stage opens the chain of its band, so no chain ends on it
    set die_height [[$block getDieArea] dy]
    set heads [lrepeat $chains {}]
    foreach sync $syncs {
        set band [expr {min($chains - 1, int(($die_height - [lindex [flop_center $sync] 1]) * $chains / $die_height))}]
        for {set step 0} {$step < $chains} {incr step} {
            foreach candidate [list [expr {$band + $step}] [expr {$band - $step}]] {
                if {$candidate >= 0 && $candidate < $chains && [lindex $heads $candidate] eq ""} {
                    lset heads $candidate $sync
                    set band -1
                    break
                }
            }
            if {$band < 0} break
        }
    }

    # Bands from the north, cut to the chain lengths
    set sorted [lmap point [lsort -integer -decreasing -index 1 \
        [lmap flop $flops { list $flop [lindex [flop_center $flop] 1] }]] { lindex $point 0 }]
    set start 0
    set file [open $report w]
    puts $file "# chain length ctl_flops first last"
    for {set chain 0} {$chain < $chains} {incr chain} {
        set head [lindex $heads $chain]
        set count [expr {[lindex $sizes $chain] - ($head ne "" ? 1 : 0)}]
        set band [lrange $sorted $start [expr {$start + $count - 1}]]
        incr start $count

        # Core flops first and control flops last, so each chain changes clock once at most
        set core {}
        set control {}
        foreach flop [band_order $band] {
            if {[flop_domain $flop] eq "ctl"} { lappend control $flop } else { lappend core $flop }
        }
        set order [concat [expr {$head ne "" ? [list $head] : {}}] $core $control]

        # Scan input port through a buffer to the first flop
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach iterm [$port_net getITerms] { $iterm disconnect }
        lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found px py
        set in_buffer [new_buffer $block $buffer "scan_in_buffer_$chain" $px $py]
        [$in_buffer findITerm A] connect $port_net
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        [$in_buffer findITerm Y] connect $previous

        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
                [$flop findITerm QN] connect $previous
            }
        }

        # Last flop through a buffer to the scan output port, in place of its tie
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} {
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr used }
                }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        }
        lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] found px py
        set out_buffer [new_buffer $block $buffer "scan_out_buffer_$chain" $px $py]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net

        puts $file [format "%2d %5d %4d %s %s" $chain [llength $order] [llength $control] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        lappend lengths [llength $order]
    }
    close $file

    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest > $shortest * (1 + $flow(scan_balance))} {
        error "scan_stitch: chains from $shortest to $longest flops"
    }
    puts "scan_stitch: $total flops in $chains chains of $shortest to $longest, [llength $syncs] opened by synchronizers"
}
