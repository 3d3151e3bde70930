# ==============================================================================
# pdn.tcl: rails, straps, mesh and bank connections
# ==============================================================================

# M1 and M2 rails feed the rows, M5 straps cross the rails and the banks'
# M4 supply bars, and an M8 and M9 mesh carries the supply to the M9 pins.
# The mesh meets the M5 straps through stacked vias, so M6 and M7 keep their
# tracks for signals apart from the via landings. The M8 straps stay under
# 0.64 um and the stack's cuts 80 nm apart, or the landings on M6 break the
# deck's width rule and the V6 cuts its spacing rule.
proc build_power_grid {} {
    global flow
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS

    # Core grid
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width $flow(rail_width) -pitch $flow(rail_pitch) -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width $flow(rail_width) -pitch $flow(rail_pitch) -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $flow(m5_width) -spacing $flow(m5_spacing) \
        -pitch $flow(m5_pitch) -offset $flow(m5_offset)
    add_pdn_stripe -grid core -layer M8 -width $flow(m8_width) -spacing $flow(m8_spacing) \
        -pitch $flow(m8_pitch) -offset [expr {$flow(m8_pitch) / 2}]
    add_pdn_stripe -grid core -layer M9 -width $flow(m9_width) -spacing $flow(m9_spacing) \
        -pitch $flow(m9_pitch) -offset [expr {$flow(m9_pitch) / 2}]
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $flow(m58_cut_pitch)
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $flow(m89_cut_pitch)

    # Banks
    define_pdn_grid -name banks -voltage_domains CORE -macro -cells $flow(macro_master) \
        -halo [list $flow(bank_halo) $flow(bank_halo) $flow(bank_halo) $flow(bank_halo)]
    add_pdn_connect -grid banks -layers {M4 M5}

    pdngen
}
