# ==============================================================================
# Makefile: synthesis, layout stages, hand-off views and sign-off
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# The product built and judged (LEVEL), then the tool commands (PNR, SYNTH,
# SIM, EQUIV) and the synthesis rule
include levels.mk
include tools/tools.mk
-include checks/checks.mk
-include checks/fingerprint.mk
include tests/tests.mk
-include releases.mk
include rehearsal.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD     := $(LEVEL_BUILD)/flow
NETLIST        := $(SYNTH_NETLIST)
SDC_FILE       := constraints/kazbek_sru.func.sdc
SHIFT_SDC_FILE := constraints/kazbek_sru.shift.sdc
PNR_HOOKS      ?= $(wildcard tools/pnr_hooks.tcl)

# The final database in LAYOUT is the one that is signed off and handed over.
# Earlier releases are built from their own release commits (releases.mk).
LAYOUT         := $(FLOW_BUILD)

export FLOW_HOME PLATFORM_DIR FLOW_BUILD NETLIST SDC_FILE SHIFT_SDC_FILE PNR_HOOKS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

COMMON := flow/common.tcl flow/settings.tcl flow/checks.tcl $(PNR_HOOKS) $(LEVEL_SETTINGS) $(FLOW_SETTINGS)
export FLOW_SETTINGS

.PHONY: all synth floorplan place cts route eco finish gds picture views ci-flow path-classes signoff signoff-level \
        clean-flow alternate print-level-build \
        clock-tree-report clock-latency guides-map \
        hold-report power-breakdown workload-activity workload-activity-run FORCE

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

FLOORPLAN_INPUTS := flow/floorplan.tcl flow/edge_pins.tcl flow/scan_swap.tcl flow/pdn.tcl $(COMMON) \
                    $(NETLIST) $(SDC_FILE) $(SHIFT_SDC_FILE)
PLACE_INPUTS     := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON) $(SDC_FILE) \
                    $(FLOW_BUILD)/1_floorplan.odb
CTS_INPUTS       := flow/cts.tcl flow/scan_stitch.tcl flow/spares.tcl $(COMMON) $(SDC_FILE) $(FLOW_BUILD)/2_place.odb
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

print-level-build:
	@echo $(LEVEL_BUILD)

# Worst setup paths at SS by class of path, on any stage from placement on
PATHS_STAGE ?= 2_place

path-classes: $(FLOW_BUILD)/$(PATHS_STAGE).odb flow/path_classes.tcl
	PATHS_STAGE=$(PATHS_STAGE) $(PNR) flow/path_classes.tcl > $(FLOW_BUILD)/$(PATHS_STAGE).path_classes.log 2>&1
	cat $(FLOW_BUILD)/$(PATHS_STAGE).path_classes.rpt

# Clock tree cells behind each gate group, of TREE_STAGE in FLOW_BUILD
TREE_STAGE ?= final

clock-tree-report: $(FLOW_BUILD)/$(TREE_STAGE).odb flow/clock_tree_report.tcl
	TREE_STAGE=$(TREE_STAGE) $(PNR) flow/clock_tree_report.tcl > $(FLOW_BUILD)/$(TREE_STAGE).clock_tree.log 2>&1
	cat $(FLOW_BUILD)/$(TREE_STAGE).clock_tree.rpt

# Latency from the clk pin to the latest sink at SS and FF, as the hand-off
# models carry it, of LATENCY_STAGE in FLOW_BUILD
LATENCY_STAGE ?= final

# The wires are extracted as for the views.
clock-latency: $(FLOW_BUILD)/$(LATENCY_STAGE).odb flow/clock_latency.tcl flow/view_parasitics.tcl
	VIEW_DEF=$(FLOW_BUILD)/$(LATENCY_STAGE).def VIEW_SPEF=$(FLOW_BUILD)/$(LATENCY_STAGE).latency.spef \
	    $(VIEW_EXTRACT) flow/view_parasitics.tcl > $(FLOW_BUILD)/$(LATENCY_STAGE).latency.spef.log 2>&1
	for corner in ss ff; do \
	    LATENCY_STAGE=$(LATENCY_STAGE) LATENCY_CORNER=$$corner LATENCY_SPEF=$(FLOW_BUILD)/$(LATENCY_STAGE).latency.spef \
	        $(PNR) flow/clock_latency.tcl \
	        > $(FLOW_BUILD)/$(LATENCY_STAGE).latency.$$corner.log 2>&1 || exit 1; \
	    grep '^clock_latency:' $(FLOW_BUILD)/$(LATENCY_STAGE).latency.$$corner.log; \
	done

# Congestion map per layer at global route of the tree-stage database in
# GUIDES_LAYOUT, which is only read, drawn into MAPS as GUIDES_NAME
GUIDES_LAYOUT ?= $(FLOW_BUILD)
GUIDES_NAME   ?= main
MAPS          := $(LEVEL_BUILD)/maps

guides-map: flow/global_route_guides.tcl flow/congestion_map.py
	@mkdir -p $(MAPS)
	GUIDES_LAYOUT=$(GUIDES_LAYOUT) GUIDES_FILE=$(MAPS)/$(GUIDES_NAME).guide $(PNR) flow/global_route_guides.tcl \
	    > $(MAPS)/$(GUIDES_NAME).guide.log 2>&1
	python3 flow/congestion_map.py $(GUIDES_LAYOUT)/3_cts.def $(MAPS)/$(GUIDES_NAME).guides.png \
	    --guides $(MAPS)/$(GUIDES_NAME).guide | tee $(MAPS)/$(GUIDES_NAME).guides.log

# A second layout of the same netlist, placed alike, whose tree and routes
# take another course, for the margin of each class of path
ALTERNATE_BUILD := $(LEVEL_BUILD)/alternate

alternate:
	$(MAKE) FLOW_BUILD=$(ALTERNATE_BUILD) FLOW_SETTINGS=flow/alternate.tcl PATHS_STAGE=final \
	    $(ALTERNATE_BUILD)/final.odb path-classes

# ------------------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------------------
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py
	python3 flow/stream.py $(FLOW_BUILD)/final.def $@ 2>&1 | tee $(FLOW_BUILD)/stream.log

picture: $(FLOW_BUILD)/final.png $(FLOW_BUILD)/2_place.png $(FLOW_BUILD)/final.congestion.png

# Share of the routing tracks used in each 5.4 um tile, worst layer
$(FLOW_BUILD)/final.congestion.png: $(FLOW_BUILD)/final.odb flow/congestion_map.py
	python3 flow/congestion_map.py $(FLOW_BUILD)/final.def $@ | tee $(FLOW_BUILD)/final.congestion.log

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
# mode inside the block and at its ports, which must keep the flow's hold
# target for the processor's flat timing
# The hold report is timed in the plain timer on the DEF, with the extraction
# and the budget helper that sign-off uses, and with a run-time copy of the
# sequential cells whose clock gates pass the clock when held open in shift.
HOLD_BUILD      ?= $(LAYOUT)
HOLD_LIBERTY    := build/hold/liberty
HOLD_SEQUENTIAL := $(foreach vt,RVT LVT SLVT,$(HOLD_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
HOLD_TIMER      := HOLD_SEQUENTIAL_LIBERTY=$(HOLD_LIBERTY) openroad -exit -no_init -threads 4

$(HOLD_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/clock_gate_liberty.tcl
	tclsh flow/clock_gate_liberty.tcl $< $@

hold-report: $(HOLD_BUILD)/final.odb $(HOLD_BUILD)/final.def $(HOLD_SEQUENTIAL) flow/hold_classes.tcl \
             flow/hold_report.tcl
	rm -f $(HOLD_BUILD)/final.hold_classes.rpt $(HOLD_BUILD)/final.hold_func.rpt $(HOLD_BUILD)/final.hold_shift.rpt
	FLOW_BUILD=$(HOLD_BUILD) HOLD_STAGE=final $(PNR) flow/hold_classes.tcl > $(HOLD_BUILD)/hold_classes.log 2>&1
	cat $(HOLD_BUILD)/final.hold_classes.rpt
	FLOW_BUILD=$(HOLD_BUILD) HOLD_MODE=func $(HOLD_TIMER) flow/hold_report.tcl > $(HOLD_BUILD)/hold_func.log 2>&1 || true
	FLOW_BUILD=$(HOLD_BUILD) HOLD_MODE=shift $(HOLD_TIMER) flow/hold_report.tcl > $(HOLD_BUILD)/hold_shift.log 2>&1 || true
	cat $(HOLD_BUILD)/final.hold_func.rpt $(HOLD_BUILD)/final.hold_shift.rpt
	! grep -q FAIL $(HOLD_BUILD)/final.hold_func.rpt $(HOLD_BUILD)/final.hold_shift.rpt

# ------------------------------------------------------------------------------
# Power by kind and unit
# ------------------------------------------------------------------------------
# Splits the sign-off power of the workload run on the layout in POWER_LAYOUT
# by kind of cell and by unit. POWER_RUN holds the power check's instance
# table, with the sign-off report one folder up. The layout is only read, so
# it is no prerequisite, which would rerun its stage stamps.
POWER_LAYOUT ?= $(LAYOUT)
POWER_RUN    ?= $(SIGNOFF_BUILD)/power
POWER_OUT    := $(LEVEL_BUILD)/power
POWER_LEFS    = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_DIR)/lef/$(BANK_MASTER).lef

power-breakdown: flow/power_breakdown.py
	@mkdir -p $(POWER_OUT)
	python3 flow/power_breakdown.py $(POWER_LAYOUT)/final.def $(POWER_RUN) $(POWER_OUT) $(POWER_LEFS) \
	    | tee $(POWER_OUT)/summary.txt

# Bank and clock gate activity of the workload run, from a probe bound into
# the RTL beside the unchanged testbench. The run is built as the sign-off
# builds its bench, so that it draws the same stimulus, and its FIGURE lines
# are compared with those of the sign-off's own run of the same plusargs.
# The simulator exits 0 after an error in a final block, so the probe's own
# verdict line decides.
# The run takes the sources of TESTS_DESIGN, design.json by default, and its
# reference is the sign-off's own run of the workload, in its default folder.
ACTIVITY_PROBE     ?= sim/workload_activity.sv
ACTIVITY_BUILD     ?= $(POWER_OUT)/activity
ACTIVITY_SEED      := 1
ACTIVITY_PERIOD    := $(call TESTS_QUERY,design["clocks"][0]["period_ns"])
ACTIVITY_PLUSARGS  := +verilator+seed+$(ACTIVITY_SEED) +test=workload +seed=$(ACTIVITY_SEED) +period_ns=$(ACTIVITY_PERIOD)
ACTIVITY_REFERENCE ?= $(SIGNOFF_BUILD)/bench/run.test=workload,seed=$(ACTIVITY_SEED).log
ACTIVITY_FILES     := $(TESTS_MODELS) $(MACRO_MODEL) $(TESTS_FILES) $(BENCH_FILES) $(ACTIVITY_PROBE)
ACTIVITY_THREADS   := 4

$(ACTIVITY_BUILD)/obj/bench: $(ACTIVITY_FILES) $(TESTS_BUILD)/design.stamp
	@mkdir -p $(@D)
	verilator $(LANES_FLAGS) --top-module $(BENCH_TOP) --Mdir $(@D) -o bench -j $(ACTIVITY_THREADS) \
	    --output-groups $(ACTIVITY_THREADS) --output-split-cfuncs 1000 $(LANES_OPT) $(ACTIVITY_FILES) \
	    > $(ACTIVITY_BUILD)/build.log 2>&1 || { tail -20 $(ACTIVITY_BUILD)/build.log; exit 1; }

workload-activity: $(TESTS_DESIGN)
	@$(MAKE) --no-print-directory workload-activity-run

workload-activity-run: $(ACTIVITY_BUILD)/obj/bench
	$< $(ACTIVITY_PLUSARGS) > $(ACTIVITY_BUILD)/run.log 2>&1 || { tail -20 $(ACTIVITY_BUILD)/run.log; exit 1; }
	grep '^ACTIVITY' $(ACTIVITY_BUILD)/run.log
	grep -q '^ACTIVITY CHECK PASS' $(ACTIVITY_BUILD)/run.log
	! grep -q '%Error' $(ACTIVITY_BUILD)/run.log
	grep '^FIGURE' $(ACTIVITY_BUILD)/run.log > $(ACTIVITY_BUILD)/figures.txt
	grep '^FIGURE' "$(ACTIVITY_REFERENCE)" | diff - $(ACTIVITY_BUILD)/figures.txt
	@echo "FIGURE lines equal to $(ACTIVITY_REFERENCE)"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views are written from the final database in VIEWS_LAYOUT, the flow's own
# by default; a stored layout is only read. Timing views are timed on the
# extraction that sign-off makes, one corner alone in each session, from the
# hand-off constraints, which have no driving cell and give the port budgets
# as numbers.
VIEWS         := $(LEVEL_BUILD)/views
VIEWS_LAYOUT  := $(LAYOUT)
VIEWS_THREADS := 4
VIEW_MODES    := func shift
VIEW_CORNERS  := ss ff
VIEW_CHECKS   := $(VIEWS)/checks
VIEW_SESSION  := FLOW_BUILD=$(VIEWS_LAYOUT) VIEWS=$(VIEWS) VIEWS_THREADS=$(VIEWS_THREADS) $(PNR) flow/views.tcl
VIEW_TIMER    := sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEW_EXTRACT  := openroad -exit -no_init -threads $(VIEWS_THREADS)

VIEW_FILES := $(VIEWS)/$(LEVEL_TOP).gds $(VIEWS)/$(LEVEL_TOP).lef $(VIEWS)/$(LEVEL_TOP).v $(VIEWS)/$(LEVEL_TOP).spef \
              $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(LEVEL_TOP).$(mode).sdc \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(LEVEL_TOP)_$(mode)_$(corner).lib))
VIEW_REPORTS := $(VIEW_CHECKS)/lef.log \
                $(foreach mode,$(VIEW_MODES),$(VIEW_CHECKS)/sdc_read.$(mode).log \
                    $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/correlation.$(mode).$(corner).log))

views: $(VIEW_FILES) $(VIEW_REPORTS)

$(VIEWS)/$(LEVEL_TOP).gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(LEVEL_TOP).v: $(VIEWS_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(LEVEL_TOP).lef: $(VIEWS_LAYOUT)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	VIEW=abstract $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/abstract.log

$(VIEWS)/$(LEVEL_TOP).spef: $(VIEWS_LAYOUT)/final.def flow/view_parasitics.tcl
	@mkdir -p $(@D)
	VIEW_DEF=$< VIEW_SPEF=$@ $(VIEW_EXTRACT) flow/view_parasitics.tcl 2>&1 | tee $(VIEWS)/parasitics.log

# Budget arrivals at each corner, the hand-off constraints, and the models
define view_mode
$(VIEWS)/$(LEVEL_TOP).$(1).%.arrivals: constraints/kazbek_sru.$(1).sdc $(VIEWS_LAYOUT)/final.odb $(VIEWS)/$(LEVEL_TOP).spef \
                                    flow/views.tcl
	VIEW=arrival MODE=$(1) CORNER=$$* MODE_SDC=$$< $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/arrival.$(1).$$*.log

$(VIEWS)/$(LEVEL_TOP).$(1).sdc: constraints/kazbek_sru.$(1).sdc $(VIEWS)/$(LEVEL_TOP).$(1).ss.arrivals \
                             $(VIEWS)/$(LEVEL_TOP).$(1).ff.arrivals flow/handoff_sdc.tcl
	tclsh flow/handoff_sdc.tcl $$(wordlist 1,3,$$^) $$@

$(VIEWS)/$(LEVEL_TOP)_$(1)_%.lib: $(VIEWS)/$(LEVEL_TOP).$(1).sdc $(VIEWS_LAYOUT)/final.odb $(VIEWS)/$(LEVEL_TOP).spef \
                               flow/views.tcl
	VIEW=model MODE=$(1) CORNER=$$* $(VIEW_SESSION) 2>&1 | tee $(VIEWS)/model.$(1).$$*.log
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode,$(mode))))

# View checks, which hold the views to the final database and repeat no
# sign-off check
$(VIEW_CHECKS)/lef.log: $(VIEWS)/$(LEVEL_TOP).lef $(VIEWS_LAYOUT)/final.def checks/lef_check.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) checks/lef_check.py $(VIEWS)/$(LEVEL_TOP).lef $(VIEWS_LAYOUT)/final.def 2>&1 | tee $@

# Each hand-off SDC read with the netlist and parasitics, at SS, in a plain timer
$(VIEW_CHECKS)/sdc_read.%.log: $(VIEWS)/$(LEVEL_TOP).%.sdc $(VIEWS)/$(LEVEL_TOP).v $(VIEWS)/$(LEVEL_TOP).spef \
                               checks/view_sdc_read.tcl
	@mkdir -p $(@D)
	CHECK_NETLIST=$(VIEWS)/$(LEVEL_TOP).v CHECK_SPEF=$(VIEWS)/$(LEVEL_TOP).spef CHECK_SDC=$< CHECK_CORNER=SS \
	    $(VIEW_TIMER) checks/view_sdc_read.tcl 2>&1 | grep -v '^Warning 1212\|^Warning 198' | tee $@

# The SS insertion delay that the SS models are held to, on the same parasitics
VIEW_CLOCK_LIMITS_func  := clk 350 clk_ctl 420
VIEW_CLOCK_LIMITS_shift := clk 350

# Shift holds the clock gates open, which the kit's Liberty passes no rising
# edge through, so that mode is timed with a run-time copy of the sequential
# cells whose gates are mended.
VIEW_LIBERTY          := $(VIEWS)/liberty
VIEW_SEQUENTIAL       := $(foreach vt,RVT LVT SLVT,$(VIEW_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
VIEW_SEQUENTIAL_func  :=
VIEW_SEQUENTIAL_shift := $(VIEW_LIBERTY)

$(VIEW_LIBERTY)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib flow/clock_gate_liberty.tcl
	tclsh flow/clock_gate_liberty.tcl $< $@

$(VIEW_CHECKS)/insertion.%.log: $(VIEWS)/$(LEVEL_TOP).%.sdc $(VIEWS)/$(LEVEL_TOP).spef $(VIEWS_LAYOUT)/final.def \
                                $(VIEW_SEQUENTIAL) checks/insertion_delay.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$(VIEWS_LAYOUT)/final.def CHECK_SDC=$< CHECK_PARASITICS=$(VIEWS)/$(LEVEL_TOP).spef \
	    CHECK_LIMITS="$(VIEW_CLOCK_LIMITS_$*)" CHECK_SEQUENTIAL_LIBERTY=$(VIEW_SEQUENTIAL_$*) \
	    $(VIEW_EXTRACT) checks/insertion_delay.tcl 2>&1 | tee $@

# Each model against the block at its own corner, with the same SDC
define view_correlation
$(VIEW_CHECKS)/correlation.$(1).$(2).block: $(VIEWS)/$(LEVEL_TOP).$(1).sdc $(VIEWS_LAYOUT)/final.odb \
                                            $(VIEWS)/$(LEVEL_TOP).spef checks/model_correlation.tcl
	@mkdir -p $$(@D)
	CORRELATION_ROLE=block CORRELATION_MODE=$(1) CORRELATION_CORNER=$(2) CORRELATION_SDC=$$< \
	    CORRELATION_SPEF=$(VIEWS)/$(LEVEL_TOP).spef CORRELATION_OUT=$$@ CORRELATION_THREADS=$(VIEWS_THREADS) \
	    FLOW_BUILD=$(VIEWS_LAYOUT) $(PNR) checks/model_correlation.tcl > $$@.log 2>&1

$(VIEW_CHECKS)/correlation.$(1).$(2).model: $(VIEWS)/$(LEVEL_TOP)_$(1)_$(2).lib $(VIEWS)/$(LEVEL_TOP).$(1).sdc \
                                            $(VIEWS)/$(LEVEL_TOP).v checks/model_correlation.tcl
	@mkdir -p $$(@D)
	CORRELATION_ROLE=model CORRELATION_MODE=$(1) CORRELATION_LIBERTY=$$< CORRELATION_SDC=$(VIEWS)/$(LEVEL_TOP).$(1).sdc \
	    CORRELATION_NETLIST=$(VIEWS)/$(LEVEL_TOP).v CORRELATION_OUT=$$@ \
	    $(VIEW_TIMER) checks/model_correlation.tcl > $$@.log 2>&1

$(VIEW_CHECKS)/correlation.$(1).$(2).log: $(VIEW_CHECKS)/correlation.$(1).$(2).model \
                                          $(VIEW_CHECKS)/correlation.$(1).$(2).block \
                                          $(if $(filter ss,$(2)),$(VIEW_CHECKS)/insertion.$(1).log)
	CORRELATION_ROLE=compare CORRELATION_MODE=$(1) CORRELATION_TITLE="$(1) model at $(2)" \
	    CORRELATION_MODEL_FIGURES=$$(word 1,$$^) CORRELATION_BLOCK_FIGURES=$$(word 2,$$^) \
	    CORRELATION_INSERTION_LOG=$$(or $$(word 3,$$^),none) tclsh checks/model_correlation.tcl 2>&1 | tee $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_correlation,$(mode),$(corner)))))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The final database, its views, the sign-off command and the project's own
# checks. Release 2.1, rebuilt from its release commit by releases.mk, gives
# through its own views the LEF whose pins, edges and order the main line's
# LEF must keep on its new outline.
# Both products are signed off, the full-depth one first, since the
# derivative's LEF is compared with its views. Release 4.1 follows, on the
# derivative's layout that the level has just built and with its LEF.
SIGNOFF_NEEDS_kazbek_sru_1250c := release-2.1 release-2.1-views
SIGNOFF_NEEDS_kazbek_sru_h     :=

# The lane-width runs, which CI leaves out, run here.
signoff:
	$(MAKE) LEVEL=kazbek_sru_1250c signoff-level
	$(MAKE) LEVEL=kazbek_sru_h signoff-level
	$(MAKE) LEVEL=kazbek_sru_h signoff-release-4.1
	$(MAKE) test-lanes

signoff-level: finish views $(SIGNOFF_NEEDS_$(LEVEL))
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks check-spares
	$(MAKE) hold-report
	$(MAKE) check-lef-release

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.stamp

# ------------------------------------------------------------------------------
# Release 4.1
# ------------------------------------------------------------------------------
# Sources, synthesis, views, checks and sign-off of the ECO, then its layout
# stages, which read the variables above
include release_4_1.mk
-include release_4_1_layout.mk
