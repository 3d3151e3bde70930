# ==============================================================================
# plan_columns_of_four.tcl: candidate bank plan of two columns of four
# ==============================================================================

set flow(bank_plan)         columns_of_four
set flow(south_banks)       {3 7}
set flow(pair_channel)      {}
