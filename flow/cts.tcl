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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock gates at their registers
# ------------------------------------------------------------------------------
# Global placement leaves a gate 15 to 60 um from the middle of registers that
# span up to 150 um, and the tree behind it then spends levels on the way back.
# Each gate moves to the median of its registers' clock pins, so that its own
# tree starts in the middle of its load. The control gate stays where
# placement fixed it, by the clock pin.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "cts: clock gate [$inst getName] drives no register" }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
}
detailed_placement
puts "cts: $moved clock gates moved to the median of their registers"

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
    -sink_clustering_size $flow(clock_cluster_size) -max_skew $flow(clock_max_skew) {*}$flow(clock_tree_options)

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
# The banks need 50 ps of hold on every input, so their clock arrives at FF
# at least bank_clock_lead ahead of the nearest ungated leaf, which stands in
# for some 1,000 hold buffers. Taps on the register tree lost their lead to
# the tree's load and to routing, so the banks get a branch of their own on
# the root buffer's output: a branch buffer for each quadrant's banks and a
# buffer at each bank's clock pin. The write paths lose the lead at setup and
# have over 100 ps to spare.
proc late_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text found late]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return $late
}

set root {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend root [$iterm getInst] }
}
if {[llength $root] != 1} { error "cts: [llength $root] buffers on the clk pin, one root expected" }
set root_net [[$root findITerm Y] getNet]
lassign [$root getLocation] root_x root_y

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

# Banks by quadrant around the root, and one branch buffer for each, three
# quarters of the way from the root to the quadrant's bank pins
set core [$block getCoreArea]
set branch_master [[ord::get_db] findMaster $flow(bank_branch_buffer)]
set bank_master   [[ord::get_db] findMaster $flow(bank_clock_buffer)]
set offset [expr {int($flow(bank_buffer_offset) * $dbu)}]
set quadrants [dict create]
foreach {bank net} $banks {
    lassign [[$bank findITerm clk] getAvgXY] found bx by
    set side [expr {[[$bank getBBox] xCenter] < [$core xCenter] ? "west" : "east"}]
    set half [expr {$by < $root_y ? "south" : "north"}]
    dict lappend quadrants ${half}_${side} $bank $net
}

# A level may group the banks itself, when a quadrant would hold banks far
# apart along one column
if {[llength $flow(bank_groups)]} {
    set quadrants [dict create]
    foreach group $flow(bank_groups) {
        foreach {bank net} $banks {
            regexp {u_bank(\d+)} [$bank getName] found index
            if {$index in $group} { dict lappend quadrants group_[join $group _] $bank $net }
        }
    }
    if {[tcl::mathop::+ {*}[lmap {name members} $quadrants { expr {[llength $members] / 2} }]] != [llength $banks] / 2} {
        error "cts: bank groups $flow(bank_groups) do not hold every bank once"
    }
}

foreach quadrant [lsort [dict keys $quadrants]] {
    set members [dict get $quadrants $quadrant]
    set sum_x 0
    set sum_y 0
    foreach {bank net} $members {
        lassign [[$bank findITerm clk] getAvgXY] found bx by
        set sum_x [expr {$sum_x + $bx}]
        set sum_y [expr {$sum_y + $by}]
    }
    set count [expr {[llength $members] / 2}]
    set branch [odb::dbInst_create $block $branch_master bank_clock_${quadrant}_branch]
    set share $flow(bank_branch_share)
    $branch setLocation [expr {int($root_x + ($sum_x / $count - $root_x) * $share)}] \
        [expr {int($root_y + ($sum_y / $count - $root_y) * $share)}]
    $branch setPlacementStatus PLACED
    [$branch findITerm A] connect $root_net
    set branch_net [odb::dbNet_create $block bank_clock_${quadrant}]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net

    # The buffer and its net need different names, because a netlist puts
    # both in one name space.
    foreach {bank net} $members {
        set name "[regsub -all {[^A-Za-z0-9]+} [$bank getName] _]_clock"
        set buffer [odb::dbInst_create $block $bank_master ${name}_buffer]
        lassign [[$bank findITerm clk] getAvgXY] found bx by
        set east_pins [expr {$bx > [[$bank getBBox] xCenter]}]
        set bx [expr {$east_pins ? [[$bank getBBox] xMax] + $offset : [[$bank getBBox] xMin] - $offset}]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $branch_net
        set bank_net [odb::dbNet_create $block $name]
        $bank_net setSigType CLOCK
        [$buffer findITerm Y] connect $bank_net
        [$bank findITerm clk] connect $bank_net
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
# ------------------------------------------------------------------------------
# Root pad
# ------------------------------------------------------------------------------
# The processor balances its clock spine to the latency of release 2.0, which
# a tree on a smaller core undercuts. The LVT cells of clock_root_pad stand in
# a chain between the clk pin and the root buffer, and add the same delay to
# every sink, the bank branch included. A pad cell gives coarse steps whose
# share at FF is about 0.6 of that at SS. The chain's place on the line
# through the root and the pin (clock_pad_place, 0 at the root, 1 at the pin,
# negative beyond the root) trims in fine steps: beyond the root, the wire
# that the ideal clock edge drives grows, which adds about as much at FF as
# at SS.
set pad_input [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pad_x [expr {int($root_x + ([$pin_box xCenter] - $root_x) * $flow(clock_pad_place))}]
set pad_y [expr {int($root_y + ([$pin_box yCenter] - $root_y) * $flow(clock_pad_place))}]
set pad_index 0
foreach cell $flow(clock_root_pad) {
    if {![string match *_ASAP7_75t_L $cell]} { error "cts: pad cell $cell is not LVT" }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_root_pad_${pad_index}]
    $pad setLocation $pad_x $pad_y
    $pad setPlacementStatus PLACED
    set pad_output [odb::dbNet_create $block clock_root_pad_net_${pad_index}]
    $pad_output setSigType CLOCK
    [$pad findITerm A] connect $pad_input
    [$pad findITerm Y] connect $pad_output
    set pad_input $pad_output
    incr pad_index
}
if {$pad_index} {
    [$root findITerm A] disconnect
    [$root findITerm A] connect $pad_input
}
puts [format "cts: %d pad cells (%s) between the clk pin and the root buffer, at %.1f %.1f um" $pad_index \
    [join $flow(clock_root_pad) ", "] [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]]

global_connect
detailed_placement

# Every bank against its nearest ungated leaf
estimate_parasitics -placement
set short {}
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
    set lead [expr {[late_arrival [get_pins [$nearest getName]/Y] ff] - [late_arrival [get_pins [$bank getName]/clk] ff]}]
    puts [format "cts: %s leads %s by %.1f ps at FF" [$bank getName] [$nearest getName] $lead]
    if {$lead < $flow(bank_clock_lead)} { lappend short [$bank getName] }
}
if {[llength $short]} {
    error "cts: [join $short {, }] lead their leaves by less than $flow(bank_clock_lead) ps at FF"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1

repair_design
repair_timing -setup -setup_margin $flow(setup_margin_cts)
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
