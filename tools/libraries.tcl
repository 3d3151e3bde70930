# ============================================================================
# libraries.tcl  Slow-corner Liberty files for synthesis and equivalence
# ============================================================================

# Every Vt flavour at SS, the bank macro last because the first file sets the
# time unit (ps) and the macro's view is in ns.
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform /opt/orfs/flow/platforms/asap7
}
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
# The level's bank master (levels.mk)
if {![info exists ::env(BANK_MASTER)] || $::env(BANK_MASTER) eq ""} {
    error "libraries.tcl: BANK_MASTER names no bank master"
}
lappend libraries $platform/lib/NLDM/$::env(BANK_MASTER).lib
