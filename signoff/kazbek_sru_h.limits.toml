# Kazbek-SRU half-depth derivative at the 1,250 MHz grade: sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks, functional mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_ctl"
modes          = ["func"]
period_ns      = 1.600
uncertainty_ns = [0.008, 0.050]

# Clocks, scan shift

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode

[[timing.port]]
name      = "elem_*"
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "drain_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.910]
output_ns = [0.0, 0.910]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.910]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Port budgets, scan shift

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Throughput of the workload run, from its FIGURE rate_pct line

[[goal]]
figure = "bench_rate_pct"
min    = 100.0

# Outline: release 3.0's die (20,622.0 um2) less the bank area that the half-depth banks free (2,728.7 um2)

[[goal]]
figure = "die_area_um2"
max    = 17890.0
