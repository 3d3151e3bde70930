# ==============================================================================
# kazbek_sru_h.tcl: flow settings of the half-depth derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set flow(top)               kazbek_sru_h
set flow(macro_master)      fakeram7_128x64

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die at most 17,890 um2 at the aspect of release 3.0, which the cells and
# banks of the netlist fill to 51% at the start
set flow(utilization)       0.51
set flow(core_width)        116.748
set flow(core_height)       151.740
set flow(bank_plan)         columns_of_four
set flow(south_banks)       {3 7}
set flow(pair_channel)      {}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set flow(place_density)     0.60
set flow(spare_area_slack)  0.001

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set flow(bank_groups)       {{0 1} {2 3} {4 5} {6 7}}
set flow(clock_pad_place)   -0.5
