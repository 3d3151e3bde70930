# ============================================================================
# checks.mk  Make targets of the project's own check scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

CHECKS_DIR        ?= checks
CHECKS_BUILD      ?= $(LEVEL_BUILD)/checks
CHECKS_THREADS    ?= 2
CHECKS_PYTHON     ?= python3
CHECKS_OPENROAD   ?= openroad -exit -no_init -threads $(CHECKS_THREADS)
FLOW_HOME         ?= /opt/orfs/flow

# Level's top, netlist, settings, layouts and bank model (levels.mk). The
# bank master itself reaches the Tcl checks through the environment.
CHECK_TOP         ?= $(LEVEL_TOP)
CHECK_SYNTH       ?= $(LEVEL_BUILD)/synth/$(LEVEL_TOP).v
CHECK_SETTINGS    ?= flow/settings.tcl $(LEVEL_SETTINGS)
CHECK_OVERRIDES   ?= $(FLOW_SETTINGS)
CHECK_FUNC_SDC    ?= constraints/kazbek_sru.func.sdc
CHECK_PLACED_DEF  ?= $(LEVEL_BUILD)/flow/2_place.def
CHECK_CTS_DEF     ?= $(LEVEL_BUILD)/flow/3_cts.def
CHECK_FINAL_DEF   ?= $(LEVEL_BUILD)/flow/final.def
CHECK_DESIGN      ?= $(LEVEL_DESIGN)
CHECK_MODEL       ?= $(BANK_MODEL)

# Level whose outline, bank arrangement and pin spacing the layout checks
# hold. Earlier releases rebuild with the checks of their own commits.
CHECK_LEVEL       ?= $(LEVEL)

# Layout whose pin edges, layers and order a derivative keeps, when not the
# one that the level names (release 3.0's placed DEF for kazbek_sru_h)
CHECK_PIN_REFERENCE ?=
CHECK_PIN_OPTIONS    = $(if $(CHECK_PIN_REFERENCE),--pin-reference $(CHECK_PIN_REFERENCE))

# Final database, its spare-island record and metal revision. A metal-only
# release names the spares that it uses (none when empty) and its start DEF,
# whose chains the spare flops keep.
CHECK_RELEASE_kazbek_sru_1250c := 3.0
CHECK_RELEASE_kazbek_sru_h     := 4.0

CHECK_SPARE_RELEASE   ?= $(CHECK_RELEASE_$(LEVEL))
CHECK_SPARE_DEF       ?= $(LEVEL_BUILD)/flow/final.def
CHECK_SPARE_RECORD    ?= $(LEVEL_BUILD)/flow/spare_islands.csv
CHECK_SPARE_REVISION  ?= 1
CHECK_SPARE_USED      ?=
CHECK_SPARE_START_DEF ?=

# Four-state simulator hook; tools/tools.mk may name another
FOURSTATE_SIM     ?= sh tools/fourstate_sim.sh


.PHONY: checks checks-ci check-floorplan check-fourstate check-fourstate-rtl check-fourstate-synth \
        check-pins check-slvt check-outline check-chains check-scan-shift check-scan-shift-placed \
        check-insertion check-insertion-cts

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Final database, beside the sign-off run
checks: check-floorplan check-pins check-slvt check-outline check-chains check-scan-shift \
        check-insertion-cts check-insertion check-fourstate

# Placed database, in CI
checks-ci: check-floorplan check-fourstate-rtl check-scan-shift-placed

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed design and the flow settings
# ----------------------------------------------------------------------------

check-floorplan:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/floorplan_targets.py $(CHECK_PLACED_DEF) $(CHECK_SYNTH) \
	    $(CHECK_SETTINGS) $(CHECK_OVERRIDES) --level $(CHECK_LEVEL) $(CHECK_PIN_OPTIONS)

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

check-pins:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/pin_edges.py $(CHECK_FINAL_DEF) --level $(CHECK_LEVEL) $(CHECK_PIN_OPTIONS)

check-slvt:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/slvt_share.py $(CHECK_FINAL_DEF)

check-outline:
	$(CHECKS_PYTHON) $(CHECKS_DIR)/outline.py $(CHECK_FINAL_DEF) $(CHECK_SYNTH) --level $(CHECK_LEVEL)

check-chains:
	mkdir -p $(CHECKS_BUILD)/final
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_chains.py $(CHECK_FINAL_DEF) --json $(CHECKS_BUILD)/final/chains.json

# ----------------------------------------------------------------------------
# Scan shift through every chain, on the netlist of the traced DEF
# ----------------------------------------------------------------------------

define scan_shift
	mkdir -p $(CHECKS_BUILD)/$(1)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_chains.py $(2) --json $(CHECKS_BUILD)/$(1)/chains.json > /dev/null || true
	CHECK_DEF=$(2) CHECK_NETLIST=$(CHECKS_BUILD)/$(1)/netlist.v \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/def_netlist.tcl > $(CHECKS_BUILD)/$(1)/netlist.log 2>&1
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py $(CHECKS_BUILD)/$(1)/netlist.v $(CHECKS_BUILD)/$(1)/chains.json \
	    --top $(CHECK_TOP) --model $(CHECK_MODEL) --out $(CHECKS_BUILD)/$(1)/shift --threads $(CHECKS_THREADS)
endef

check-scan-shift:
	$(call scan_shift,final,$(CHECK_FINAL_DEF))

check-scan-shift-placed:
	$(call scan_shift,placed,$(CHECK_PLACED_DEF))

# ----------------------------------------------------------------------------
# Clock insertion delay at SS
# ----------------------------------------------------------------------------

check-insertion-cts:
	CHECK_DEF=$(CHECK_CTS_DEF) CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_PARASITICS=placement \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/insertion_delay.tcl

check-insertion:
	mkdir -p $(CHECKS_BUILD)/final
	CHECK_DEF=$(CHECK_FINAL_DEF) CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_PARASITICS=extract CHECK_SPEF_OUT=$(CHECKS_BUILD)/final/insertion.spef \
	    $(CHECKS_OPENROAD) $(CHECKS_DIR)/insertion_delay.tcl

# ----------------------------------------------------------------------------
# Four-state reset run, RTL and synthesized netlist
# ----------------------------------------------------------------------------

check-fourstate: check-fourstate-rtl check-fourstate-synth

check-fourstate-rtl:
	mkdir -p $(CHECKS_BUILD)/fourstate/rtl
	$(CHECKS_PYTHON) $(CHECKS_DIR)/fourstate.py --simulator "$(FOURSTATE_SIM)" --design $(CHECK_DESIGN) \
	    --model $(CHECK_MODEL) --out $(CHECKS_BUILD)/fourstate/rtl

check-fourstate-synth:
	mkdir -p $(CHECKS_BUILD)/fourstate/synth
	$(CHECKS_PYTHON) $(CHECKS_DIR)/fourstate.py --simulator "$(FOURSTATE_SIM)" --design $(CHECK_DESIGN) \
	    --netlist $(CHECK_SYNTH) --model $(CHECK_MODEL) --out $(CHECKS_BUILD)/fourstate/synth

# ----------------------------------------------------------------------------
# Spare-cell islands, used spares and metal revision
# ----------------------------------------------------------------------------

.PHONY: check-spares

# The chains are traced first and judged by the spare check, so a chain miss
# does not stop the run before the islands are checked.
SPARES_BUILD   := $(CHECKS_BUILD)/spares
SPARES_OPTIONS := $(if $(CHECK_SPARE_USED),--used $(CHECK_SPARE_USED)) \
                  $(if $(CHECK_SPARE_START_DEF),--start-chains $(SPARES_BUILD)/start_chains.json)

check-spares:
	mkdir -p $(SPARES_BUILD)
	rm -f $(SPARES_BUILD)/chains.json $(SPARES_BUILD)/start_chains.json
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_chains.py $(CHECK_SPARE_DEF) --json $(SPARES_BUILD)/chains.json || true
	$(if $(CHECK_SPARE_START_DEF),$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_chains.py $(CHECK_SPARE_START_DEF) \
	    --json $(SPARES_BUILD)/start_chains.json > $(SPARES_BUILD)/start_chains.log || true)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/spare_cells.py $(CHECK_SPARE_DEF) $(CHECK_SPARE_RECORD) \
	    --chains $(SPARES_BUILD)/chains.json --metal-revision $(CHECK_SPARE_REVISION) $(SPARES_OPTIONS) \
	    --settings $(CHECK_SETTINGS) \
	    --release $(CHECK_SPARE_RELEASE) --used-report $(SPARES_BUILD)/spares_used_$(CHECK_SPARE_RELEASE).txt \
	    --json $(SPARES_BUILD)/spare_cells.json
	cat $(SPARES_BUILD)/spares_used_$(CHECK_SPARE_RELEASE).txt
