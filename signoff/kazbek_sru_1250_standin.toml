# ============================================================================
# kazbek_sru_1250_standin.toml  Sign-off of the stand-in of the 1,250 MHz grade
# ============================================================================

# The main line's configuration on the stand-in sources and layout (make
# standin-layout), whose base revision matches the reference model of the
# locked testbench. Run with -D design=build/standin/design.json
# -D synthesis=build/standin/synth -D layout=build/standin/flow.
include = "signoff/kazbek_sru_1250.toml"
