# ==============================================================================
# settings.tcl: flow settings by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set flow(top)               kazbek_sru
set flow(vt_flavours)       {R L SL}
set flow(macro_master)      fakeram_256x64
set flow(tap_master)        TAPCELL_ASAP7_75t_R
set flow(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICGx*DC*}
set flow(threads)           8

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Release 3.0 outline: the die at most 20,645 um2, sized from the area goal
# rather than from a starting utilization, which is stated here.
set flow(utilization)       0.58
set flow(aspect)            1.30
set flow(core_width)        125.496
set flow(core_height)       163.080
set flow(core_margin)       0.27
set flow(bank_gap)          2.16
set flow(bank_halo)         1.08
set flow(bank_plan)         south_pair
set flow(south_banks)       {3 7}
set flow(pair_gap)          0.0
set flow(tap_distance)      25
set flow(pin_layer_west)    M6
set flow(pin_layer_edge)    M5
set flow(edge_pin_size)     {0.024 0.084}
set flow(edge_pin_die_width) 142.236
set flow(west_pin_pitch)    0.384
set flow(corner_keepout)    2.0
set flow(signal_layers)     M2-M7
set flow(clock_layers)      M5-M7

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set flow(rail_width)        0.018
set flow(rail_pitch)        0.54
set flow(m5_width)          0.12
set flow(m5_spacing)        0.072
set flow(m5_pitch)          5.4
set flow(m5_offset)         1.35
set flow(m8_width)          0.6
set flow(m8_spacing)        0.5
set flow(m8_pitch)          10.8
set flow(m9_width)          1.6
set flow(m9_spacing)        1.0
set flow(m9_pitch)          10.8
set flow(m58_cut_pitch)     0.08
set flow(m89_cut_pitch)     0.114

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
set flow(place_density)     0.62
set flow(control_gate_x)    20.0
set flow(read_channel_width)   15.0
set flow(read_channel_height)  30.0
set flow(read_channel_density) 0.5
set flow(pair_channel)      {8.0 0.5}
set flow(carry_registers)   {u_carry.carry_sum* u_carry.carry_tag* u_carry.carry_open*}
set flow(carry_region)      {12.0 10.0}
set flow(ready_port)        drain_rsp_ready
set flow(ready_leaf_buffer) BUFx4_ASAP7_75t_L
set flow(ready_branch_buffer) BUFx8_ASAP7_75t_L
set flow(ready_leaf_fanout) 24
set flow(ready_branch_fanout) 6
set flow(scan_chains)       16
set flow(scan_balance)      0.05
set flow(scan_port_buffer)  BUFx2_ASAP7_75t_R
set flow(async_ports)       {rst_n ctl_rst_n}
# A grid point at the end of a row lies on the inner core's edge, and
# rounding can put it just outside, which sends it to the nearest bank edge.
# The full-depth level keeps release 3.0's islands, which were placed so.
set flow(spare_area_slack)  0.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The processor balances its spine to 216.2 ps at SS and 133.0 ps at FF. The
# tree of the smaller core is faster, and a pad cell adds about 0.6 of its SS
# delay at FF, so a tree of BUFx8 and smaller (FF about 0.59 of SS) cannot
# reach both middles. With BUFx12f among the sizes the tree's FF share rises
# to about 0.61, and one BUFx12f pad brings both corners up. The pad's place
# trims what is left: moved beyond the root, away from the pin, it lengthens
# the wire that the ideal clock edge drives, which adds about as much at FF
# as at SS, some 1.1 ps for each tenth of the pin-to-root distance.
set flow(clock_buffers)     {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set flow(clock_root_buffer) BUFx16f_ASAP7_75t_L
set flow(clock_wire_layer)  M5
set flow(clock_cluster_size) 24
set flow(clock_max_skew)    30
set flow(bank_branch_buffer) BUFx16f_ASAP7_75t_L
set flow(bank_clock_buffer) BUFx12f_ASAP7_75t_L
set flow(bank_branch_share) 0.75
set flow(bank_groups)       {}
set flow(bank_clock_lead)   30
set flow(bank_buffer_offset) 4.0
set flow(clock_root_pad)    {BUFx12f_ASAP7_75t_L}
set flow(clock_pad_place)   -0.6
set flow(clock_tree_options) {}
set flow(hold_margin)       14
set flow(fast_buffers)      {BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}
set flow(hold_target)       10

# Setup repair aims at 50 ps of slack at sign-off. Each stage adds the worst
# loss seen from that stage to sign-off on two layouts of one RTL: 32 ps from
# placement and 7 ps from the tree (bank lead of 20 ps), and 1 ps from global
# route. The routed repair aims at the sign-off margin itself.
set flow(setup_margin_place) 82
set flow(setup_margin_cts)   57
set flow(setup_margin_route) 51
set flow(setup_margin)       50
set flow(slvt_limit)        15.0

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------
set flow(layer_adjustments) {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
set flow(congestion_iterations) 100
set flow(fill_cells)        {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
