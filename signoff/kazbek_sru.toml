# ============================================================================
# kazbek_sru.toml  Sign-off configuration of the flat macro
# ============================================================================

include = "signoff/kazbek_sru.limits.toml"
design  = "design.json"

# A stored layout can be judged with -D layout=FOLDER
[vars]
synthesis  = "build/synth"
layout     = "build/flow"

# ----------------------------------------------------------------------------
# Layout databases
# ----------------------------------------------------------------------------

[files]
synth = "$synthesis/kazbek_sru.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------------
# Result banks
# ----------------------------------------------------------------------------

# The kit model ORs each write into the old word, so the plain-write model
# with the LEF's pins stands in every simulation.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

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

# Chains are stitched after global placement; the scan ports stand in the
# RTL with scan_out tied low and scan_in unread.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "outside reset pins, each taken through a two-flop synchronizer on clk"

# In shift every synchronizer flop takes its scan input, so the reset pins
# reach no register that is clocked in this mode.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ctl_rst_n"]
modes  = ["shift"]
reason = "scan shift selects the scan input of every synchronizer flop"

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
