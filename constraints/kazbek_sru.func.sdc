# ============================================================================
# kazbek_sru.func.sdc  Functional mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the standard-cell Liberty

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# Every exception below is derived from this period.
set core_period 800
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# Control clock
# ----------------------------------------------------------------------------

# The control clock gate passes every second high phase of clk, because its
# enable toggles each core cycle. The clock is defined on the gate's output pin
# so that both clocks share the root and paths between them are timed.
create_generated_clock -name clk_ctl -source [get_ports clk] -edges {1 2 5} \
    [get_pins *u_clock_reset*/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_ctl]
set_clock_uncertainty -hold  8  [get_clocks clk_ctl]

# Paths between the clocks end on a clk_ctl edge at one end, so they take its
# larger setup uncertainty in both directions.
set_clock_uncertainty -setup 50 -from [get_clocks clk]     -to [get_clocks clk_ctl]
set_clock_uncertainty -setup 50 -from [get_clocks clk_ctl] -to [get_clocks clk]
set_clock_uncertainty -hold  8  -from [get_clocks clk]     -to [get_clocks clk_ctl]
set_clock_uncertainty -hold  8  -from [get_clocks clk_ctl] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is held low in functional mode, so every scan flop takes its
# data input and every datapath clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Test mode is held low in functional mode, so the control clock gate follows
# ctl_enable and clk_ctl runs at half the core rate.
set_case_analysis 0 [get_ports test_mode]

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
set_load 8 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_arrival    [at_mean_arrival clk]
set control_arrival [at_mean_arrival clk_ctl]

# Element input
set element_inputs [get_ports {elem_valid elem_data* elem_mask* elem_head* elem_last}]
set_input_delay  {*}$core_arrival -max 365 $element_inputs
set_input_delay  {*}$core_arrival -min 0   $element_inputs
set_output_delay {*}$core_arrival -max 365 [get_ports elem_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports elem_ready]

# Drain request and response
set drain_inputs  [get_ports {drain_req_valid drain_req_row* drain_rsp_ready}]
set drain_outputs [get_ports {drain_req_ready drain_rsp_valid drain_rsp_data*}]
set_input_delay  {*}$core_arrival -max 410 $drain_inputs
set_input_delay  {*}$core_arrival -min 0   $drain_inputs
set_output_delay {*}$core_arrival -max 410 $drain_outputs
set_output_delay {*}$core_arrival -min 0   $drain_outputs

# Control port and interrupt
set control_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set control_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* irq}]
set_input_delay  {*}$control_arrival -max 910 $control_inputs
set_input_delay  {*}$control_arrival -min 0   $control_inputs
set_output_delay {*}$control_arrival -max 910 $control_outputs
set_output_delay {*}$control_arrival -min 0   $control_outputs

# Control phase
set_output_delay {*}$core_arrival -max 410 [get_ports ctl_phase]
set_output_delay {*}$core_arrival -min 0   [get_ports ctl_phase]

# Scan ports, idle in this mode
set_input_delay  {*}$core_arrival -max 365 [get_ports scan_in*]
set_input_delay  {*}$core_arrival -min 0   [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 410 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------

# Both reset pins change at any time and enter through two-flop synchronizers
# on clk. The input delay only gives the bound below a start point, and the
# wire to the first stage is bounded to one core period.
set reset_inputs [get_ports {rst_n ctl_rst_n}]
set_input_delay {*}$core_arrival -max 365 $reset_inputs
set_input_delay {*}$core_arrival -min 0   $reset_inputs
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# The synchronizers take a reset pin at any phase, so it has no hold check.
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Control reset release
# ----------------------------------------------------------------------------

# The release counter counts down at the first clk_ctl edges after the reset
# request falls, while clk_ctl still runs at the core rate, so its paths into
# itself and into ctl_reset must meet one core period.
set release_count [get_cells *u_clock_reset.release_count*]
set control_reset [get_cells *u_clock_reset.ctl_reset*]
set_max_delay $core_period -from $release_count -to [concat $release_count $control_reset]
