# ==============================================================================
# spare_eco.tcl: metal-only change built from spare cells
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set start_build    $::env(START_BUILD)
set metal_revision [expr {[info exists ::env(METAL_REVISION)] ? $::env(METAL_REVISION) : ""}]
set cone_netlist   $::env(CONE_NETLIST)
set cone_boundary  $::env(CONE_BOUNDARY)
set island_record  $::env(SPARE_RECORD)
set net_prefix     $::env(CHANGE_PREFIX)
set forced_islands [expr {[info exists ::env(SPARE_ISLANDS)] ? $::env(SPARE_ISLANDS) : ""}]
if {[info exists ::env(ECO_THREADS)] && $::env(ECO_THREADS) ne ""} {
    set_thread_count $::env(ECO_THREADS)
}

read_libraries
read_db $start_build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]

# The start is written again by this session, so that the routing of the
# untouched nets is compared between two files of the same writer
write_def $build/start.def
set start_cells [cell_places $block]
set start_pins  [net_pins $block]
set start_count [llength [$block getInsts]]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spare_eco: [$inst getName] has no output"
}

proc cell_kind {master} {
    regsub {_ASAP7_75t_\w+$} $master {}
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {dbu} {
    expr {$dbu / 1000.0}
}

# ------------------------------------------------------------------------------
# Boundary objects
# ------------------------------------------------------------------------------
# Registers by their RTL name, which synthesis keeps ahead of a suffix of its
# own; every other net of the boundary is reached from a register or a port,
# so the boundary holds on any database of the same control RTL.
set register_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    regsub {\$.*$} [$inst getName] {} name
    regsub -all {\\} $name {} name
    dict set register_of $name $inst
}

proc boundary_register {name} {
    upvar #0 register_of register_of
    if {![dict exists $register_of $name]} { error "spare_eco: register $name not found" }
    dict get $register_of $name
}

# Net that a west input port reaches through its port buffer
proc boundary_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "spare_eco: port $name not found" }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [[output_iterm [lindex $loads 0]] getNet]
    }
    error "spare_eco: port $name has no single port buffer"
}

# Input pin of the port buffer that drives an output port
proc boundary_output_pin {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "spare_eco: port $name not found" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { return $pin }
        }
    }
    error "spare_eco: port $name is not driven by a port buffer"
}

# Net of an input port that no cell reads yet, which the change buffers itself
proc boundary_bare_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "spare_eco: port $name not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        $bterm connect $net
    }
    if {[llength [$net getITerms]]} { error "spare_eco: port $name is read already" }
    return $net
}

proc bterm_center {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc boundary_pin {block kind object} {
    switch $kind {
        output  { return [boundary_output_pin $block $object] }
        d       { return [[boundary_register $object] findITerm D] }
        default { error "spare_eco: no cut pin of kind $kind" }
    }
}

# ------------------------------------------------------------------------------
# Change cone
# ------------------------------------------------------------------------------
# The cone netlist holds one gate a statement, pins connected by name.
set channel [open $cone_netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
if {[regexp {\massign\M} $text]} { error "spare_eco: $cone_netlist has an assign statement" }
set cone_cells {}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\)\s*;} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^\s\)]+)\s*\)} $pins] {
        lappend connections $pin $net
    }
    lappend cone_cells [list $name $master $connections]
}
puts "spare_eco: [llength $cone_cells] cone gates in $cone_netlist"

# Boundary: cone inputs on existing nets, outputs cut into existing pins, and
# the new registers with their clock domains. Cone instances may be given
# the island whose spares they take.
set inputs [dict create]
set cuts [dict create]
set registers {}
set bare_ports {}
set pinned [dict create]
set channel [open $cone_boundary]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        input {
            lassign $words role port kind object
            switch $kind {
                register { set net [[[boundary_register $object] findITerm QN] getNet] }
                port     { set net [boundary_port_net $block $object] }
                bare     {
                    set net [boundary_bare_net $block $object]
                    lappend bare_ports [$block findBTerm $object]
                }
                default  { set net [[boundary_pin $block $kind $object] getNet] }
            }
            if {$net eq "NULL"} { error "spare_eco: $kind $object of $port has no net" }
            dict set inputs $port $net
        }
        cut {
            lassign $words role port kind object
            set iterm [boundary_pin $block $kind $object]
            if {![$iterm isInputSignal]} { error "spare_eco: $kind $object is no input pin" }
            dict lappend cuts $port $iterm
        }
        register {
            # A register without a domain is a control register
            if {[lindex $words 2] in {clk clk_ctl}} {
                lassign $words role name domain next_port qn_port island
            } else {
                lassign $words role name next_port qn_port
                set domain clk_ctl
                set island ""
            }
            lappend registers [list $name $next_port $qn_port $domain $island]
        }
        place {
            lassign $words role instance island
            dict set pinned $instance $island
        }
        default { error "spare_eco: unknown line in $cone_boundary: $line" }
    }
}
close $channel
set channel [open $build/boundary.txt w]
dict for {port net} $inputs { puts $channel "input $port [$net getName]" }
dict for {port iterms} $cuts {
    foreach iterm $iterms {
        puts $channel "cut $port [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
}
close $channel

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# A cone gate takes a spare of its own kind, or one of another inverting kind
# with inputs joined (a NAND2 as an AOI22 with both pairs on its inputs), so
# that each pin map below gives the same function.
set spare_forms {
    INVx1   {INVx1 {A A} INVx4 {A A} NAND2x1 {A A B A} NOR2x1 {A A B A}
             AOI22x1 {A1 A A2 A B1 A B2 A} OAI22x1 {A1 A A2 A B1 A B2 A}}
    INVx4   {INVx4 {A A} INVx1 {A A}}
    NAND2x1 {NAND2x1 {A A B B} AOI22x1 {A1 A A2 B B1 A B2 B} OAI22x1 {A1 A A2 A B1 B B2 B}}
    NOR2x1  {NOR2x1 {A A B B} AOI22x1 {A1 A A2 A B1 B B2 B} OAI22x1 {A1 A A2 B B1 A B2 B}}
    AOI22x1 {AOI22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}
    OAI22x1 {OAI22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}
    XOR2x1  {XOR2x1 {A A B B}}
    BUFx2   {BUFx2 {A A} BUFx4 {A A}}
    BUFx4   {BUFx4 {A A} BUFx2 {A A}}
}
set substitute_um 4.0

set island_domain [dict create]
set channel [open $island_record]
gets $channel header
set columns [split $header ,]
while {[gets $channel line] >= 0} {
    set record [dict create]
    foreach column $columns value [split $line ,] { dict set record $column $value }
    dict set island_domain [dict get $record island] [dict get $record flop_domain]
}
close $channel
set domains_needed [lsort -unique [lmap register $registers {lindex $register 3}]]

# Cells of the start that the change connects to
set boundary_cells {}
dict for {port net} $inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend boundary_cells [$iterm getInst] }
    }
}
dict for {port iterms} $cuts {
    foreach iterm $iterms { lappend boundary_cells [$iterm getInst] }
}
set boundary_points [lmap bterm $bare_ports { bterm_center $bterm }]

# An island is in reach when one of its cells lies within the islands' gate
# radius of such a cell. A forced list replaces the reach, for gates and
# flops alike.
set gate_reach_um 25.0
set island_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] found island role]} {
        dict lappend island_cells $island [list $role $inst]
    }
}
set reach {}
dict for {island cells} $island_cells {
    if {[llength $forced_islands]} {
        if {"spare_$island" in $forced_islands} { lappend reach $island }
        continue
    }
    set nearest 1e30
    foreach cell $cells {
        lassign [inst_center [lindex $cell 1]] x y
        foreach other $boundary_cells {
            lassign [inst_center $other] bx by
            set nearest [expr {min($nearest, hypot($x - $bx, $y - $by))}]
        }
        foreach point $boundary_points {
            lassign $point bx by
            set nearest [expr {min($nearest, hypot($x - $bx, $y - $by))}]
        }
    }
    set named [expr {"spare_$island" in [dict values $pinned] ||
                     "spare_$island" in [lmap register $registers {lindex $register 4}]}]
    if {$nearest <= $gate_reach_um * 1000 || $named} { lappend reach $island }
}
if {[llength $forced_islands]} { puts "spare_eco: islands forced to $forced_islands" }

set free_gates {}
set free_flops [dict create]
dict for {island cells} $island_cells {
    foreach cell $cells {
        lassign $cell role inst
        if {[string match flop_* $role]} {
            set domain [dict get $island_domain spare_$island]
            if {$domain in $domains_needed && (![llength $forced_islands] || $island in $reach)} {
                dict lappend free_flops $domain $inst
            }
        } elseif {$role ne "tie" && $island in $reach} {
            lappend free_gates $inst
        }
    }
}

# Count of the cone against the spares in reach. A gate kind that runs short
# may take spares of another inverting kind, so the inverting gates are also
# counted together. The stage stops before any edit on a shortfall.
set needed [dict create]
foreach cell $cone_cells {
    dict incr needed [cell_kind [lindex $cell 1]]
}
set present [dict create]
foreach gate $free_gates {
    dict incr present [cell_kind [[$gate getMaster] getName]]
}
set inverting {INVx1 INVx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1}
set inverting_needed 0
set inverting_present 0
set shortfall {}
set channel [open $build/spare_count.txt w]
puts $channel [format "%-10s %6s %10s" kind needed "in reach"]
foreach kind [lsort -unique [concat [dict keys $needed] [dict keys $present]]] {
    set want [expr {[dict exists $needed $kind] ? [dict get $needed $kind] : 0}]
    set have [expr {[dict exists $present $kind] ? [dict get $present $kind] : 0}]
    puts $channel [format "%-10s %6d %10d" $kind $want $have]
    if {$kind in $inverting} {
        incr inverting_needed $want
        incr inverting_present $have
    } elseif {$want > $have} {
        lappend shortfall "$kind [expr {$want - $have}]"
    }
}
foreach kind {AOI22x1 OAI22x1} {
    set want [expr {[dict exists $needed $kind] ? [dict get $needed $kind] : 0}]
    set have [expr {[dict exists $present $kind] ? [dict get $present $kind] : 0}]
    if {$want > $have} { lappend shortfall "$kind [expr {$want - $have}]" }
}
if {$inverting_needed > $inverting_present} {
    lappend shortfall "inverting gates [expr {$inverting_needed - $inverting_present}]"
}
puts $channel [format "%-10s %6d %10d" inverting $inverting_needed $inverting_present]
foreach domain $domains_needed {
    set want [llength [lsearch -all -index 3 -exact $registers $domain]]
    set have [expr {[dict exists $free_flops $domain] ? [llength [dict get $free_flops $domain]] : 0}]
    puts $channel [format "%-10s %6d %10d  %s flops" SDFHx1 $want $have $domain]
    if {$want > $have} { lappend shortfall "SDFHx1 on $domain [expr {$want - $have}]" }
}
puts $channel "islands in reach: [lmap island [lsort -dictionary $reach] {format spare_%s $island}]"
dict for {instance island} $pinned {
    puts $channel "placed: $instance in $island"
}
puts $channel "shortfall: [expr {[llength $shortfall] ? [join $shortfall {, }] : {none}}]"
close $channel
puts [exec cat $build/spare_count.txt]
puts "spare_eco: [llength $cone_cells] gates and [llength $registers] flops needed,\
    [llength $free_gates] spare gates in [llength $reach] islands in reach and\
    [join [lmap {domain flops} $free_flops {format "%d %s" [llength $flops] $domain}] { and }] spare flops"
if {[llength $shortfall]} {
    error "spare_eco: the change cannot be built from the spares in reach, short of [join $shortfall {, }]"
}

proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [inst_center [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
        lappend points [bterm_center $bterm]
    }
    return $points
}

proc centroid {points} {
    set xs 0
    set ys 0
    foreach point $points {
        set xs [expr {$xs + [lindex $point 0]}]
        set ys [expr {$ys + [lindex $point 1]}]
    }
    list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

global_route -start_incremental

# ------------------------------------------------------------------------------
# Metal revision
# ------------------------------------------------------------------------------
# Each bit whose value changes moves its net from the tie that drives it to
# the twin beside it.
set ties [dict create]
foreach inst [$block getInsts] {
    if {[regexp {u_metal_bit_(\d+)\.u_tie_(high|low)$} [$inst getName] found bit value]} {
        dict set ties $bit $value $inst
    }
}
if {[dict size $ties] != 8} { error "spare_eco: [dict size $ties] metal revision bits found, 8 expected" }

# The start's revision is read from the tie that drives each bit, and with
# no revision given the change takes the next one
set start_revision 0
foreach bit [lsort -integer [dict keys $ties]] {
    set driving {}
    foreach value {high low} {
        set net [[output_iterm [dict get $ties $bit $value]] getNet]
        if {$net ne "NULL" && [has_loads $net]} { lappend driving $value }
    }
    if {[llength $driving] != 1} { error "spare_eco: metal revision bit $bit is driven by [llength $driving] ties" }
    if {$driving eq "high"} { set start_revision [expr {$start_revision | (1 << $bit)}] }
}
if {$metal_revision eq ""} { set metal_revision [expr {$start_revision + 1}] }
if {$metal_revision <= $start_revision || $metal_revision > 255} {
    error "spare_eco: metal revision $metal_revision cannot follow $start_revision at the start"
}
set channel [open $build/metal_revision.txt w]
puts $channel $metal_revision
close $channel
puts "spare_eco: metal revision $start_revision at the start, $metal_revision after the change"

set removed_nets {}
set moved_bits 0
foreach bit [lsort -integer [dict keys $ties]] {
    set want [expr {($metal_revision >> $bit) & 1 ? "high" : "low"}]
    set other [expr {$want eq "high" ? "low" : "high"}]
    set driver [output_iterm [dict get $ties $bit $other]]
    set twin   [output_iterm [dict get $ties $bit $want]]
    set net [$driver getNet]
    if {$net eq "NULL" || ![has_loads $net]} continue

    # The ties and the bit's net are held from repair, so they are freed
    # for the move and held again after it
    foreach object [list [$driver getInst] [$twin getInst] $net] { $object setDoNotTouch 0 }
    set open [$twin getNet]
    if {$open ne "NULL"} { $open setDoNotTouch 0 }
    $driver disconnect
    if {$open ne "NULL"} {
        $twin disconnect
        lappend removed_nets [$open getName]
        odb::dbNet_destroy $open
    }
    $twin connect $net
    foreach object [list [$driver getInst] [$twin getInst] $net] { $object setDoNotTouch 1 }
    incr moved_bits
    puts "spare_eco: revision bit $bit moves from [[$driver getInst] getName] to [[$twin getInst] getName]"
}
puts "spare_eco: metal revision $metal_revision, $moved_bits bits moved"

# ------------------------------------------------------------------------------
# Spare assignment
# ------------------------------------------------------------------------------
# Registers go to the spare flops nearest the cells whose nets the cone reads
set boundary_points {}
dict for {port net} $inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend boundary_points [inst_center [$iterm getInst]] }
    }
}
set middle [centroid $boundary_points]
set signal_net [dict create]
set flop_of [dict create]
set used {}
foreach register $registers {
    lassign $register name next_port qn_port domain island
    set best ""
    set best_distance 1e30
    foreach flop [dict get $free_flops $domain] {
        if {$island ne "" && ![string match ${island}_* [$flop getName]]} continue
        lassign [inst_center $flop] x y
        set distance [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1])}]
        if {$distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spare_eco: no free $domain flop left for $name[expr {$island ne "" ? " in $island" : ""}]" }
    dict set free_flops $domain [lsearch -all -inline -not -exact [dict get $free_flops $domain] $best]
    set qn [[$best findITerm QN] getNet]
    if {$qn eq "NULL"} { error "spare_eco: spare flop [$best getName] has no QN net" }
    dict set signal_net $qn_port $qn
    dict set flop_of $next_port $best
    lappend used [list $best SDFHx1 $name "register $name"]
    puts [format "spare_eco: %s register %s on %s, %.1f um from the cone's inputs" $domain $name [$best getName] \
        [um $best_distance]]
}

# Gates in order from the inputs, each at the spare nearest the middle of
# the cells that it connects to
dict for {port net} $inputs { dict set signal_net $port $net }
set pending $cone_cells
set places [dict create]
set assigned [dict create]
while {[llength $pending]} {
    set progress 0
    set rest {}
    foreach cell $pending {
        lassign $cell name master connections
        set kind [cell_kind $master]
        set ready 1
        set points {}
        dict for {pin signal} $connections {
            if {$pin eq "Y"} continue
            if {[dict exists $places $signal]} {
                lappend points [dict get $places $signal]
            } elseif {[dict exists $signal_net $signal]} {
                lappend points {*}[net_points [dict get $signal_net $signal]]
            } else {
                set ready 0
            }
        }
        if {!$ready} {
            lappend rest $cell
            continue
        }
        set output [dict get $connections Y]
        if {[dict exists $cuts $output]} {
            foreach iterm [dict get $cuts $output] { lappend points [inst_center [$iterm getInst]] }
        }
        if {[dict exists $flop_of $output]} { lappend points [inst_center [dict get $flop_of $output]] }
        set target [centroid $points]

        if {![dict exists $spare_forms $kind]} { error "spare_eco: no spare form for $master" }
        set best ""
        set best_cost 1e30
        set island [expr {[dict exists $pinned $name] ? [dict get $pinned $name] : ""}]
        foreach gate $free_gates {
            if {$island ne "" && ![string match ${island}_* [$gate getName]]} continue
            set spare_kind [cell_kind [[$gate getMaster] getName]]
            set forms [dict get $spare_forms $kind]
            if {![dict exists $forms $spare_kind]} continue
            lassign [inst_center $gate] x y
            set cost [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
            if {$spare_kind ne $kind} { set cost [expr {$cost + $substitute_um * 1000}] }
            if {$cost < $best_cost} {
                set best $gate
                set best_cost $cost
            }
        }
        if {$best eq ""} { error "spare_eco: no spare left for $name ($master)[expr {$island ne "" ? " in $island" : ""}]" }
        set free_gates [lsearch -all -inline -not -exact $free_gates $best]
        dict set assigned $name $best
        dict set places $output [inst_center $best]
        set spare_kind [cell_kind [[$best getMaster] getName]]
        set function $kind
        if {$spare_kind ne $kind} { set function "$kind as $spare_kind" }
        lappend used [list $best $spare_kind $name $function]
        set progress 1
    }
    if {!$progress} { error "spare_eco: cone gates without driven inputs: [lmap cell $rest {lindex $cell 0}]" }
    set pending $rest
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
# Every input of a used spare leaves its island's tie net. A cone output that
# replaces an existing net takes over the cut pins.
proc cone_net {block signal_net prefix signal} {
    upvar $signal_net nets
    if {![dict exists $nets $signal]} {
        set net [odb::dbNet_create $block "${prefix}_$signal"]
        $net setSigType SIGNAL
        dict set nets $signal $net
    }
    return [dict get $nets $signal]
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

foreach record $used {
    set spare [lindex $record 0]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {[regexp {^spare_\d+_tie$} [driver_name $net]]} {
            $net setDoNotTouch 0
            $iterm disconnect
        }
    }
}

foreach cell $cone_cells {
    lassign $cell name master connections
    set spare [dict get $assigned $name]
    set kind [cell_kind $master]
    set spare_kind [cell_kind [[$spare getMaster] getName]]
    set form [dict get $spare_forms $kind $spare_kind]
    dict for {spare_pin cone_pin} $form {
        set net [cone_net $block signal_net $net_prefix [dict get $connections $cone_pin]]
        [$spare findITerm $spare_pin] connect $net
    }
    set output [$spare findITerm Y]
    if {[$output getNet] ne "NULL"} { $output disconnect }
    $output connect [cone_net $block signal_net $net_prefix [dict get $connections Y]]
}

set cut_lines {}
dict for {port iterms} $cuts {
    if {![dict exists $signal_net $port]} { error "spare_eco: cone output $port is not driven" }
    set net [dict get $signal_net $port]
    foreach iterm $iterms {
        set old [$iterm getNet]
        $old setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        lappend cut_lines [join [list $port "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [$old getName] [$net getName]] \t]
    }
}
foreach register $registers {
    lassign $register name next_port
    set flop [dict get $flop_of $next_port]
    set d [$flop findITerm D]
    if {[$d getNet] ne "NULL"} { error "spare_eco: [$flop getName]/D is still connected" }
    $d connect [cone_net $block signal_net $net_prefix $next_port]
    lappend cut_lines [join [list $next_port "[$flop getName]/D" tie [[$d getNet] getName]] \t]
}
foreach record $used { [lindex $record 0] setDoNotTouch 1 }

set islands_used [dict create]
set channel [open $build/spares_used.csv w]
puts $channel "spare,master,island,role,function"
foreach record $used {
    lassign $record spare kind role function
    regexp {^spare_(\d+)_} [$spare getName] found island
    dict incr islands_used spare_$island
    puts $channel [join [list [$spare getName] [[$spare getMaster] getName] spare_$island $role $function] ,]
}
close $channel
# Spares left after the change beside the control registers and the drain's
# request registers, the budget of a later change
set used_names [lmap record $used {[lindex $record 0] getName}]
set channel [open $build/spares_left.txt w]
puts $channel [format "%-22s %-9s %5s %5s  %s" "left in reach of" island gates flops kinds]
foreach {label pattern} {"control registers" u_control.* "drain requests" u_drain.request_*} {
    set anchors {}
    foreach name [dict keys $register_of $pattern] { lappend anchors [inst_center [dict get $register_of $name]] }
    set total_gates 0
    set total_flops 0
    dict for {island cells} $island_cells {
        set nearest 1e30
        foreach cell $cells {
            lassign [inst_center [lindex $cell 1]] x y
            foreach point $anchors {
                set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
            }
        }
        if {$nearest > $gate_reach_um * 1000} continue
        set gates 0
        set flops 0
        set kinds {}
        foreach cell $cells {
            lassign $cell role inst
            if {$role eq "tie" || [$inst getName] in $used_names} continue
            if {[string match flop_* $role]} { incr flops } else { incr gates; lappend kinds $role }
        }
        puts $channel [format "%-22s %-9s %5d %5d  %s (%s)" $label spare_$island $gates $flops [join $kinds " "] \
            [dict get $island_domain spare_$island]]
        incr total_gates $gates
        incr total_flops $flops
    }
    puts $channel [format "%-22s %-9s %5d %5d" $label total $total_gates $total_flops]
}
close $channel

set channel [open $build/cuts.tsv w]
puts $channel [join {port pin old_net new_net} \t]
foreach line $cut_lines { puts $channel $line }
close $channel
puts "spare_eco: [llength $used] spares used in [dict size $islands_used] islands\
    ([join [lmap {island count} $islands_used {format "%s %d" $island $count}] {, }]),\
    [llength $cut_lines] cuts, listed in spares_used.csv and cuts.tsv"

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set touched [touched_nets $block $start_pins]
set channel [open $build/touched_nets.txt w]
foreach name $removed_nets { puts $channel $name }
foreach net $touched {
    puts $channel [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $channel
puts "spare_eco: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $build/spare.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
global_connect
check_supplies
check_start_places $block $start_cells $build/moved_cells.txt
if {[llength [$block getInsts]] != $start_count} {
    error "spare_eco: [llength [$block getInsts]] cells against $start_count at the start"
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
check_placement -verbose
drt::check_drc -output_file $build/final.drc.rpt
save_stage final
write_verilog $build/final.v
