# ==============================================================================
# cts.tcl: clock tree, bank clocks and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] checks.tcl]

load_stage 2_place
flow_hook before_cts
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The banks leave the tree while it is built, since the builder would give
# them a macro tree of their own that arrives well ahead of the registers.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $flow(macro_master)} continue
    set pin [$inst findITerm clk]
    lappend banks $inst [$pin getNet]
    $pin disconnect
}

release_spares
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf $flow(clock_root_buffer) \
    -sink_clustering_size $flow(clock_cluster_size) -max_skew $flow(clock_max_skew)

# ------------------------------------------------------------------------------
# Chains in clock leaf order
# ------------------------------------------------------------------------------
restitch_by_leaves $build/scan_chains_leaves.txt
spare_record $build/spare_islands.csv
protect_spares
set ::clock_tree_built 1
read_constraints 0
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Bank clocks
# ------------------------------------------------------------------------------
# Each bank takes a buffer between the bank and its nearest ungated leaf, fed
# from the tree above that leaf. The tap climbs the tree until the bank's
# clock arrives at FF at least bank_clock_lead ahead of the leaf buffer's
# output, both late. The banks need 50 ps of hold on every input, so the
# early clock stands in for some 1,000 hold buffers. The write paths lose
# the lead at setup, more at SS than at FF, and have over 200 ps to spare.
proc late_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text found late]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Buffer above a tap, or none where the next level is the root buffer,
# because the tap never reaches the clock pin itself, whose wire the
# processor's spine drives outside the block's timing views
proc tap_parent {tap} {
    set parent {}
    foreach iterm [[[$tap findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]] \
        || [llength [[[$parent findITerm A] getNet] getBTerms]]} {
        return ""
    }
    return $parent
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set flops 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {!$flops} continue
    lassign [trace_driver [[$inst findITerm A] getNet]] kind port
    if {$kind ne "port" || [$port getName] ne "clk"} continue
    lappend leaves $inst
}
if {![llength $leaves]} { error "cts: no ungated leaf buffer for the banks" }

set bank_leaves {}
foreach {bank net} $banks {
    lassign [[$bank findITerm clk] getAvgXY] found bx by
    set nearest {}
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $bx) + abs($ly - $by)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    # The buffer and its net need different names, because a netlist puts
    # both in one name space.
    set name "[regsub -all {[^A-Za-z0-9]+} [$bank getName] _]_clock"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(bank_clock_buffer)] ${name}_buffer]
    lassign [$nearest getLocation] lx ly
    $buffer setLocation [expr {($lx + $bx) / 2}] [expr {($ly + $by) / 2}]
    $buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block $name]
    $bank_net setSigType CLOCK
    [$buffer findITerm Y] connect $bank_net
    [$bank findITerm clk] connect $bank_net
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }

    set target [expr {[late_arrival [get_pins [$nearest getName]/Y] ff] - $flow(bank_clock_lead)}]
    set tap $nearest
    while 1 {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [[$tap findITerm A] getNet]
        estimate_parasitics -placement
        set arrival [late_arrival [get_pins [$bank getName]/clk] ff]
        if {$arrival <= $target} break

        set parent [tap_parent $tap]
        if {$parent eq ""} {
            error "cts: [$bank getName] reaches the root buffer [expr {$target + $flow(bank_clock_lead) - $arrival}] ps ahead of its leaf, short of the lead"
        }
        set tap $parent
    }
    lappend bank_leaves $bank $nearest $buffer $tap
    puts [format "cts: %s fed above %s, clock at %.1f ps at FF against %.1f ps at its leaf" \
        [$bank getName] [$tap getName] $arrival [expr {$target + $flow(bank_clock_lead)}]]
}

# Later taps load the nets of earlier ones, so every lead is measured again,
# and a bank that falls short climbs one more level
while 1 {
    estimate_parasitics -placement
    set short 0
    set climbed {}
    foreach {bank leaf buffer tap} $bank_leaves {
        set lead [expr {[late_arrival [get_pins [$leaf getName]/Y] ff] - [late_arrival [get_pins [$bank getName]/clk] ff]}]
        puts [format "cts: %s leads %s by %.1f ps at FF" [$bank getName] [$leaf getName] $lead]
        if {$lead < $flow(bank_clock_lead)} {
            set parent [tap_parent $tap]
            if {$parent eq ""} {
                error "cts: [$bank getName] leads its leaf by [format %.1f $lead] ps at the root buffer, short of $flow(bank_clock_lead) ps"
            }
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect [[$parent findITerm A] getNet]
            puts "cts: [$bank getName] moves its tap above [$parent getName]"
            set tap $parent
            incr short
        }
        lappend climbed $bank $leaf $buffer $tap
    }
    set bank_leaves $climbed
    if {!$short} break
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1

repair_design
repair_timing -setup -setup_margin $flow(setup_margin)
# Hold buffers are RVT, which gives the most delay for their leakage
set_dont_use $flow(fast_buffers)
repair_timing -hold -hold_margin $flow(hold_margin)
unset_dont_use $flow(fast_buffers)
set_dont_use $flow(dont_use)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Checks and results
# ------------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
check_supplies
report_clock_latency -scenes ss -digits 1
report_clock_latency -scenes ff -digits 1
report_stage 3_cts
flow_hook after_cts
save_stage 3_cts
