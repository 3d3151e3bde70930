# ==============================================================================
# release_4_1_layout.mk  Metal-only layout of release 4.1 from spares
# ==============================================================================

# Release 4.1 is built on the release 4.0 layout of kazbek_sru_h, which the
# main line's flow rebuilds in build/h/flow. The start is held to the release
# 4.0 fingerprint before any edit, and the change takes only spare cells,
# metal and vias. The recipe reads the derivative's settings whatever LEVEL
# the make run has.
RELEASE_4_1          ?= build/h/release_4_1
RELEASE_4_1_FLOW     := $(RELEASE_4_1)/flow
RELEASE_4_1_START    := build/h/flow
RELEASE_4_1_CHANGE   := eco/release_4_1
RELEASE_4_1_CONE     := $(RELEASE_4_1)/cone
RELEASE_4_1_METAL    := 2
RELEASE_4_1_PREFIX   := release_4_1
RELEASE_4_1_CPUS     ?= 0-7
RELEASE_4_1_THREADS  ?= 8
RELEASE_4_1_CHECKS   := $(RELEASE_4_1)/start_check
RELEASE_4_1_SETTINGS := LEVEL=kazbek_sru_h LEVEL_TOP=kazbek_sru_h LEVEL_SETTINGS=flow/kazbek_sru_h.tcl \
                        BANK_MASTER=fakeram7_128x64

.PHONY: release-4.1-layout release-4.1-start release-4.1-cone release-4.1-timing release-4.1-masks

release-4.1-layout: $(RELEASE_4_1_FLOW)/final.gds $(RELEASE_4_1_FLOW)/final.png $(RELEASE_4_1_FLOW)/timing.pass

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# The release 4.0 layout must equal its fingerprint. The pass file is made
# only on a pass, so the stage below stops on any difference.
$(RELEASE_4_1_CHECKS)/start.stamp: $(RELEASE_4_1_START)/final.def $(RELEASE_4_1_START)/final.gds \
                                   eco/release_4_0.fingerprint checks/fingerprint.py $(FINGERPRINT_VERSIONS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_4_1_CHECKS)/start.pass: $(RELEASE_4_1_CHECKS)/start.stamp
	@rm -f $@
	$(FINGERPRINT_SCRIPT) compare --def $(RELEASE_4_1_START)/final.def --gds $(RELEASE_4_1_START)/final.gds \
	    --versions $(FINGERPRINT_VERSIONS) --reference eco/release_4_0.fingerprint \
	    --out $(RELEASE_4_1_CHECKS)/compared.txt 2>&1 | tee $(RELEASE_4_1_CHECKS)/compare.log
	cp $(RELEASE_4_1_CHECKS)/compare.log $@

release-4.1-start: $(RELEASE_4_1_CHECKS)/start.pass

# The island record is written beside the start's databases by its flow
$(RELEASE_4_1_START)/spare_islands.csv: $(RELEASE_4_1_START)/final.odb

# ------------------------------------------------------------------------------
# Change cone
# ------------------------------------------------------------------------------
$(eval $(call cone_synthesis,$(RELEASE_4_1_CONE),$(RELEASE_4_1_CHANGE)/change_cone.sv))

release-4.1-cone: $(RELEASE_4_1_CONE)/change_cone.v

# ------------------------------------------------------------------------------
# Spare change
# ------------------------------------------------------------------------------
RELEASE_4_1_INPUTS := flow/spare_eco.tcl flow/eco_common.tcl flow/common.tcl flow/settings.tcl flow/checks.tcl \
                      $(PNR_HOOKS) flow/kazbek_sru_h.tcl $(SDC_FILE) \
                      $(RELEASE_4_1_START)/final.odb $(RELEASE_4_1_START)/spare_islands.csv \
                      $(RELEASE_4_1_CHANGE)/change_boundary.tsv $(RELEASE_4_1_CONE)/change_cone.v \
                      $(RELEASE_4_1_CHECKS)/start.pass

$(RELEASE_4_1_FLOW)/final.stamp: $(RELEASE_4_1_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The start is written again by the stage itself, so the wiring of every
# untouched net is compared between two files of one writer
$(RELEASE_4_1_FLOW)/final.odb: $(RELEASE_4_1_FLOW)/final.stamp flow/wire_compare.py
	env $(RELEASE_4_1_SETTINGS) START_BUILD=$(RELEASE_4_1_START) FLOW_BUILD=$(RELEASE_4_1_FLOW) \
	    METAL_REVISION=$(RELEASE_4_1_METAL) CONE_NETLIST=$(RELEASE_4_1_CONE)/change_cone.v \
	    CONE_BOUNDARY=$(RELEASE_4_1_CHANGE)/change_boundary.tsv SPARE_RECORD=$(RELEASE_4_1_START)/spare_islands.csv \
	    CHANGE_PREFIX=$(RELEASE_4_1_PREFIX) SPARE_ISLANDS= ECO_THREADS=$(RELEASE_4_1_THREADS) \
	    taskset -c $(RELEASE_4_1_CPUS) $(PNR) flow/spare_eco.tcl 2>&1 | tee $(RELEASE_4_1_FLOW)/final.log
	python3 flow/wire_compare.py $(RELEASE_4_1_FLOW)/start.def $(RELEASE_4_1_FLOW)/final.def \
	    --touched $(RELEASE_4_1_FLOW)/touched_nets.txt --out $(RELEASE_4_1_FLOW)/moved_nets.txt \
	    2>&1 | tee $(RELEASE_4_1_FLOW)/wire_compare.log

$(RELEASE_4_1_FLOW)/final.def $(RELEASE_4_1_FLOW)/final.v $(RELEASE_4_1_FLOW)/spares_used.csv \
$(RELEASE_4_1_FLOW)/metal_revision.txt $(RELEASE_4_1_FLOW)/moved_nets.txt: $(RELEASE_4_1_FLOW)/final.odb

$(RELEASE_4_1_FLOW)/final.gds: $(RELEASE_4_1_FLOW)/final.odb flow/stream.py
	python3 flow/stream.py $(RELEASE_4_1_FLOW)/final.def $@ 2>&1 | tee $(RELEASE_4_1_FLOW)/stream.log

$(RELEASE_4_1_FLOW)/final.png: $(RELEASE_4_1_FLOW)/final.gds $(RELEASE_4_1_FLOW)/final.def flow/picture.py
	python3 flow/picture.py $< $@ $(RELEASE_4_1_FLOW)/final.def $(RELEASE_4_1_FLOW)/spares_used.csv

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------
# Every class of path at SS and hold at FF through the change and through
# every net whose wiring the router moved, for the start and the change, one
# corner a session
RELEASE_4_1_TIMING := $(RELEASE_4_1_FLOW)/timing
RELEASE_4_1_TIMER  := openroad -exit -no_init -threads 4

define release_4_1_timing
	env $(RELEASE_4_1_SETTINGS) TIMING_DEF=$(RELEASE_4_1_TIMING)/$(1).def \
	    TIMING_REPORT=$(RELEASE_4_1_TIMING)/$(1).$(2).rpt TIMING_CORNER=$(2) \
	    MOVED_NETS=$(RELEASE_4_1_FLOW)/moved_nets.txt CHANGE_PREFIX=$(RELEASE_4_1_PREFIX) \
	    taskset -c $(RELEASE_4_1_CPUS) $(RELEASE_4_1_TIMER) flow/change_timing.tcl \
	    > $(RELEASE_4_1_TIMING)/$(1).$(2).log 2>&1 \
	    $(if $(filter start,$(1)),|| true,|| { tail -30 $(RELEASE_4_1_TIMING)/$(1).$(2).log; exit 1; })
endef

$(RELEASE_4_1_FLOW)/timing.pass: $(RELEASE_4_1_FLOW)/final.odb flow/change_timing.tcl $(SDC_FILE)
	@rm -f $@
	@mkdir -p $(RELEASE_4_1_TIMING)
	cp $(RELEASE_4_1_FLOW)/start.def $(RELEASE_4_1_TIMING)/start.def
	cp $(RELEASE_4_1_FLOW)/final.def $(RELEASE_4_1_TIMING)/final.def
	rm -f $(RELEASE_4_1_TIMING)/*.spef
	$(call release_4_1_timing,start,SS)
	$(call release_4_1_timing,start,FF)
	$(call release_4_1_timing,final,SS)
	$(call release_4_1_timing,final,FF)
	cat $(RELEASE_4_1_TIMING)/final.SS.rpt $(RELEASE_4_1_TIMING)/final.FF.rpt > $@

release-4.1-timing: $(RELEASE_4_1_FLOW)/timing.pass

# ------------------------------------------------------------------------------
# Masks of the change
# ------------------------------------------------------------------------------
# The base-layer items of the change equal release 4.0's, and the layers that
# differ are the masks of the change. The fingerprint written here is the one
# that release 4.1 is held to, committed as eco/release_4_1.fingerprint.
RELEASE_4_1_MASKS := $(RELEASE_4_1)/masks

release-4.1-masks: $(RELEASE_4_1_FLOW)/final.gds $(FINGERPRINT_VERSIONS)
	@mkdir -p $(RELEASE_4_1_MASKS)
	$(FINGERPRINT_SCRIPT) masks --reference eco/release_4_0.fingerprint \
	    --def $(RELEASE_4_1_FLOW)/final.def --gds $(RELEASE_4_1_FLOW)/final.gds --versions $(FINGERPRINT_VERSIONS) \
	    --out $(RELEASE_4_1_MASKS)/masks.txt --fingerprint-out $(RELEASE_4_1_MASKS)/fingerprint.txt \
	    2>&1 | tee $(RELEASE_4_1_MASKS)/masks.log
	@grep -q '^masks of the change: [A-Z]' $(RELEASE_4_1_MASKS)/masks.log || { \
	    echo "release-4.1-masks: no mask layer differs from release 4.0, so the change is missing" >&2; exit 1; }
