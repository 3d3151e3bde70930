# ==============================================================================
# plan_south_pairs.tcl: candidate bank plan of columns of two and south pairs
# ==============================================================================

set flow(bank_plan)         south_pairs
set flow(south_banks)       {1 2 3 5 6 7}
set flow(pair_gap)          2.16
set flow(pair_channel)      {}
