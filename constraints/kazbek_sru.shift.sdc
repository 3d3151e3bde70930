# ============================================================================
# kazbek_sru.shift.sdc  Scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the standard-cell Liberty

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

# The port budgets and the reset bound below are derived from this period.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held high in shift, so every scan flop takes its scan input
# and every datapath clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is held high in shift, so the control clock gate is open and the
# control registers shift on every clk edge. No clock is defined on the gate,
# because its registers are then clocked by clk itself. The kit's Liberty
# passes no rising edge through a gate held open, so a timer must read a copy
# with that arc mended; a generated clock there would start without the
# latency of the tree above the gate and hide hold misses into it.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macro has a typical view only, so its delays take twice the
# variation of the standard cells. Each level has its own bank master, which
# is taken from the bank instances.
set bank_masters [get_lib_cells -of_objects [get_cells u_bank*.u_ram]]
set_timing_derate -early 0.90 -cell_delay $bank_masters
set_timing_derate -late  1.10 -cell_delay $bank_masters

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port takes 40% of the shift period, counted from the mean clock
# arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set port_budget [expr {0.4 * $shift_period}]
set_input_delay  {*}$core_arrival -max $port_budget $inputs
set_input_delay  {*}$core_arrival -min 0            $inputs
set_output_delay {*}$core_arrival -max $port_budget [all_outputs]
set_output_delay {*}$core_arrival -min 0            [all_outputs]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Both reset pins change at any time and enter through two-flop synchronizers
# on clk. Their input delay only gives the bound below a start point, and the
# wire to the first stage is bounded to one shift period.
set reset_inputs [get_ports {rst_n ctl_rst_n}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_inputs

# The synchronizers take a reset pin at any phase, so it has no hold check.
set_false_path -hold -from $reset_inputs
