# ==============================================================================
# outline_square_h.tcl: square candidate core of the derivative
# ==============================================================================

set flow(core_width)        133.002
set flow(core_height)       132.840
