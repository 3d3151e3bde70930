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

# ------------------------------------------------------------------------------
# Chains in clock leaf order
# ------------------------------------------------------------------------------
# Once the tree stands, each chain keeps its flops but visits them one clock
# leaf at a time, so most shift paths run between flops on one leaf net and
# need no hold buffer. Leaves are taken in the band's serpentine order of their
# centres, and the flops of a leaf from the nearest one on.

proc nearest_first {flops x y} {
    set order {}
    set left [lmap flop $flops { list $flop {*}[flop_center $flop] }]
    while {[llength $left]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach point $left {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] flop x y
        lappend order $flop
        set left [lreplace $left $best $best]
    }
    return $order
}

proc leaf_order {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }

    # Leaf centres in serpentine order, each leaf carried by its first flop
    set centres {}
    dict for {leaf members} $groups {
        set sx 0
        set sy 0
        foreach flop $members {
            lassign [flop_center $flop] x y
            incr sx $x
            incr sy $y
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    set centres [lsort -integer -decreasing -index 2 $centres]
    set half [expr {[llength $centres] / 2}]
    set upper [lsort -integer -increasing -index 1 [lrange $centres 0 [expr {$half - 1}]]]
    set lower [lsort -integer -decreasing -index 1 [lrange $centres $half end]]

    set order {}
    set x 0
    set y 0
    if {[llength $centres]} { lassign [lindex [concat $upper $lower] 0] leaf x y }
    foreach centre [concat $upper $lower] {
        set members [nearest_first [dict get $groups [lindex $centre 0]] $x $y]
        lassign [flop_center [lindex $members end]] x y
        lappend order {*}$members
    }
    return $order
}

# Buffers left without a load by the new links are removed. Spare buffers
# and inverters have no load by design and stay.
proc remove_idle_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            if {[string match *clock* [$inst getName]] || [string match clkbuf* [$inst getName]]} continue
            if {[string match spare_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            lappend idle $inst
        }
        foreach inst $idle {
            set net [[$inst findITerm Y] getNet]
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                odb::dbNet_destroy $input
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc restitch_by_leaves {report} {
    global flow
    set block [ord::get_db_block]

    # Chains as stitched: each flop's predecessor through buffers
    set next [dict create]
    set first [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr flops
        lassign [trace_driver [[$inst findITerm SI] getNet]] kind object
        if {$kind eq "port"} {
            dict set first [$object getName] $inst
        } elseif {$kind eq "inst"} {
            dict set next [$object getName] $inst
        } else {
            error "restitch: no driver found for [$inst getName]/SI"
        }
    }

    set file [open $report w]
    puts $file "# chain length leaves first last"
    set lengths {}
    set links 0
    for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
        set head [dict get $first "scan_in\[$chain\]"]
        set members {}
        set flop $head
        while {$flop ne ""} {
            lappend members $flop
            set flop [expr {[dict exists $next [$flop getName]] ? [dict get $next [$flop getName]] : ""}]
        }

        # A synchronizer's first stage keeps the head of its chain
        set fixed {}
        if {[is_sync_first $head]} {
            set fixed [list $head]
            set members [lrange $members 1 end]
        }
        set core {}
        set control {}
        foreach member $members {
            if {[flop_domain $member] eq "ctl"} { lappend control $member } else { lappend core $member }
        }
        set order [concat $fixed [leaf_order $core] [leaf_order $control]]

        # Scan input buffer to the first flop, then flop to flop
        set previous [[[ $block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
        foreach flop $order {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set out_buffer [$block findInst "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $previous

        set leaves [llength [lsort -unique [lmap flop $order { [[$flop findITerm CLK] getNet] getName }]]]
        puts $file [format "%2d %5d %4d %s %s" $chain [llength $order] $leaves \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        lappend lengths [llength $order]
        incr links [llength $order]
    }
    close $file
    if {$links != $flops} { error "restitch: $links flops in chains, $flops in the design" }
    set removed [remove_idle_buffers $block]
    puts "restitch: $links flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to\
        [tcl::mathfunc::max {*}$lengths] in clock leaf order, $removed idle buffers removed"
}
