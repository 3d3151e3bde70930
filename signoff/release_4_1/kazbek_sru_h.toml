# ============================================================================
# kazbek_sru_h.toml  Sign-off of release 4.1, the derivative's metal ECO
# ============================================================================

include = "signoff/kazbek_sru_h.limits.toml"
name    = "kazbek_sru_h-4_1"
design  = "$design"

# A stored layout can be judged with -D layout=FOLDER, and its netlist with
# -D synthesis=FOLDER.
[vars]
design     = "build/h/release_4_1/design.json"
synthesis  = "build/h/release_4_1/synth"
layout     = "build/h/release_4_1/flow"
start      = "build/h/flow"

# ----------------------------------------------------------------------------
# Layout databases
# ----------------------------------------------------------------------------

[files]
synth = "$synthesis/kazbek_sru_h.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# Release 4.1 is built on the metal and via layers of the release 4.0
# database alone. The revision ties that the change leaves with open outputs
# stay in place, so the placement item finds no change in them and they need
# no exception: an exception that matches no change fails.
[frozen]
start  = "$start/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "placement"]
reason = "a metal-only change keeps every base layer, pin and cell of the start"

# ----------------------------------------------------------------------------
# Result banks
# ----------------------------------------------------------------------------

# The kit model ORs each write into the old word, so the plain-write model
# with the LEF's pins stands in every simulation.
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kazbek_sru.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kazbek_sru.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are stitched after global placement and again after the clock tree;
# the scan ports stand in the RTL with scan_out tied low and scan_in unread.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement and again in clock leaf order after the clock tree"

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

# Shift mode only moves the chains and is not searched for crossings, so the
# reset pins need an entry in the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through a two-flop synchronizer on clk"

# ----------------------------------------------------------------------------
# Fixed port bits
# ----------------------------------------------------------------------------

# Bit 7 of the drain row is read from this release on, so it has no
# allowance as an unread input.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every write and read of the control port answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
          "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
          "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
          "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper half of the write data and its strobes are unused"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The banks are clocked by the free-running core clock, so their Liberty clock
# energy already gives the planned power at full activity and none is added.
# The supplies are fed over their M9 straps, which are the block's supply pins
# and are joined along their length by the processor's grid.
[power]
mode     = "func"
workload = "test=workload,seed=1"

# Standard-cell power of the workload run, held at release 4.0's goal
# (24.393 mW in release 4.0). The banks are left out because their model
# charges every clock edge alike.
[[goal]]
figure = "cell_power_mw"
value  = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max    = 25.0

# Total power of the workload run, recorded beside release 4.0's 52.552 mW
[[goal]]
figure = "power_mw"
