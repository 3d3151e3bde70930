# ==============================================================================
# alternate.tcl: second course of tree and routing for the margin check
# ==============================================================================

# Read after settings.tcl. The placement settings stay, so both layouts share
# one placement, and the tree and the routes take another course.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set flow(clock_cluster_size) 20
set flow(clock_max_skew)    40
set flow(bank_buffer_offset) 8.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set flow(layer_adjustments) {M2 0.55 M3 0.35 M4 0.35 M5 0.25 M6 0.25 M7 0.25}
