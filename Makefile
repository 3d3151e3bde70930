# ==============================================================================
# Makefile: synthesis, layout stages, hand-off views and sign-off
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Tool commands (PNR, SYNTH, SIM, EQUIV) and the synthesis rule
include tools/tools.mk
-include checks/checks.mk
include tests/tests.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD     := build/flow
NETLIST        := build/synth/kazbek_sru.v
SDC_FILE       := constraints/kazbek_sru.func.sdc
SHIFT_SDC_FILE := constraints/kazbek_sru.shift.sdc
PNR_HOOKS      ?= $(wildcard tools/pnr_hooks.tcl)
SIGNOFF_CONFIG := signoff/kazbek_sru.toml

export FLOW_HOME PLATFORM_DIR FLOW_BUILD NETLIST SDC_FILE SHIFT_SDC_FILE PNR_HOOKS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

COMMON := flow/common.tcl flow/settings.tcl flow/checks.tcl $(PNR_HOOKS)

.PHONY: all synth floorplan place cts route eco finish gds picture views ci-flow signoff clean-flow hold-report FORCE

all: finish

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stage reruns only when the content of its inputs changed: each stamp holds
# their hashes and is rewritten only when these differ.
define stage
$(FLOW_BUILD)/$(1).stamp: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).stamp
	$$(PNR) flow/$(3).tcl 2>&1 | tee $(FLOW_BUILD)/$(1).log
endef

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(COMMON) \
                    $(NETLIST) $(SDC_FILE) $(SHIFT_SDC_FILE)
PLACE_INPUTS     := flow/place.tcl flow/scan_stitch.tcl $(COMMON) $(SDC_FILE) $(FLOW_BUILD)/1_floorplan.odb
CTS_INPUTS       := flow/cts.tcl flow/scan_stitch.tcl $(COMMON) $(SDC_FILE) $(FLOW_BUILD)/2_place.odb
ROUTE_INPUTS     := flow/route.tcl $(COMMON) $(SDC_FILE) $(FLOW_BUILD)/3_cts.odb
ECO_INPUTS       := flow/eco.tcl $(COMMON) $(SDC_FILE) $(FLOW_BUILD)/4_route.odb
FINISH_INPUTS    := flow/finish.tcl $(COMMON) $(SDC_FILE) $(FLOW_BUILD)/5_eco.odb

$(eval $(call stage,1_floorplan,$(FLOORPLAN_INPUTS),floorplan))
$(eval $(call stage,2_place,$(PLACE_INPUTS),place))
$(eval $(call stage,3_cts,$(CTS_INPUTS),cts))
$(eval $(call stage,4_route,$(ROUTE_INPUTS),route))
$(eval $(call stage,5_eco,$(ECO_INPUTS),eco))
$(eval $(call stage,final,$(FINISH_INPUTS),finish))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place:     $(FLOW_BUILD)/2_place.odb
cts:       $(FLOW_BUILD)/3_cts.odb
route:     $(FLOW_BUILD)/4_route.odb
eco:       $(FLOW_BUILD)/5_eco.odb
finish:    $(FLOW_BUILD)/final.gds picture

# The stages write their DEF and netlist beside the database
$(FLOW_BUILD)/2_place.def $(FLOW_BUILD)/2_place.v: $(FLOW_BUILD)/2_place.odb
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb

# Continuous integration ends at the placed netlist
ci-flow: $(FLOW_BUILD)/2_place.odb

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py
	python3 flow/stream.py $(FLOW_BUILD)/final.def $@ 2>&1 | tee $(FLOW_BUILD)/stream.log

picture: $(FLOW_BUILD)/final.png $(FLOW_BUILD)/2_place.png

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.def flow/picture.py
	python3 flow/picture.py $< $@ $(FLOW_BUILD)/final.def

$(FLOW_BUILD)/2_place.png: $(FLOW_BUILD)/2_place.odb flow/placement_picture.tcl
	awk '/^SPECIALNETS/ { skip = 1 } !skip { print } /^END SPECIALNETS/ { skip = 0 }' \
	    $(FLOW_BUILD)/2_place.def > $(FLOW_BUILD)/2_place.picture.def
	PICTURE_DEF=$(FLOW_BUILD)/2_place.picture.def PICTURE_FILE=$(abspath $(FLOW_BUILD))/2_place.jpg \
	    openroad -exit -no_init flow/placement_picture.tcl > $(FLOW_BUILD)/2_place.picture.log 2>&1
	convert $(FLOW_BUILD)/2_place.jpg $@

# ------------------------------------------------------------------------------
# Hold reports
# ------------------------------------------------------------------------------
# Hold buffers by the class of path they repair, and the worst FF hold of each
# mode inside the block and at its ports
hold-report: $(FLOW_BUILD)/final.odb flow/hold_classes.tcl flow/hold_report.tcl
	HOLD_STAGE=final $(PNR) flow/hold_classes.tcl > $(FLOW_BUILD)/hold_classes.log 2>&1
	HOLD_MODE=func $(PNR) flow/hold_report.tcl > $(FLOW_BUILD)/hold_func.log 2>&1
	HOLD_MODE=shift $(PNR) flow/hold_report.tcl > $(FLOW_BUILD)/hold_shift.log 2>&1
	cat $(FLOW_BUILD)/final.hold_classes.rpt $(FLOW_BUILD)/final.hold_func.rpt $(FLOW_BUILD)/final.hold_shift.rpt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each timing view is written in a session of its own, from constraints
# without the input driving cells, so neither corner takes the other's delays.
VIEWS := build/views
views: $(VIEWS)/kazbek_sru.gds $(VIEWS)/kazbek_sru.lef $(VIEWS)/kazbek_sru_ss.lib $(VIEWS)/kazbek_sru_ff.lib \
       $(VIEWS)/kazbek_sru.v $(VIEWS)/kazbek_sru.spef $(VIEWS)/kazbek_sru.sdc

$(VIEWS)/kazbek_sru.gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/kazbek_sru.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@

$(VIEWS)/kazbek_sru.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/kazbek_sru.lef $(VIEWS)/kazbek_sru.spef &: $(FLOW_BUILD)/final.odb flow/views.tcl $(VIEWS)/kazbek_sru.sdc
	VIEW=abstract VIEWS=$(VIEWS) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/abstract.log

$(VIEWS)/kazbek_sru_%.lib: $(FLOW_BUILD)/final.odb flow/views.tcl $(VIEWS)/kazbek_sru.sdc
	VIEW=$* VIEWS=$(VIEWS) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/$*.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
signoff: finish
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.stamp
