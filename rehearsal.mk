# ==============================================================================
# rehearsal.mk  Spares rehearsal and LEF comparison with a release
# ==============================================================================

# ------------------------------------------------------------------------------
# Spares rehearsal
# ------------------------------------------------------------------------------
# A change of release 1.2's size is built from the spares beside the control
# domain on a copy of a routed database, with metal only, and its control
# port paths are timed at SS. Nothing of it is shipped: it writes only into
# REHEARSAL_BUILD. REHEARSAL_START is a folder holding final.odb, final.def
# and spare_islands.csv, the final layout of LEVEL unless given. The change
# is written against the control RTL and its registers, so it serves every
# base revision and level whose control RTL it still applies to. The level's
# settings give the top and the bank master to the layout and timing steps.
REHEARSAL_START   ?= $(LAYOUT)
REHEARSAL_BUILD   ?= $(LEVEL_BUILD)/rehearsal
REHEARSAL_CHANGE  ?= eco/rehearsal
REHEARSAL_CPUS    ?= 8-11
REHEARSAL_THREADS ?= 4

# Metal revision of the change. Left empty, it is the one after the start's,
# which the stage reads from the revision ties of the start database.
REHEARSAL_METAL   ?=

# Islands to build from, in place of those in reach (spare_47 spare_53, for
# instance)
REHEARSAL_ISLANDS ?=

REHEARSAL_COPY   := $(REHEARSAL_BUILD)/start
REHEARSAL_PREFIX := rehearsal
REHEARSAL_TIMER  := openroad -exit -no_init -threads $(REHEARSAL_THREADS)

.PHONY: spares-rehearsal rehearsal-steps rehearsal-start rehearsal-rtl rehearsal-cone rehearsal-layout \
        rehearsal-wires rehearsal-timing rehearsal-spares

# The steps run under one clock on the given cores, and a failed step still
# reports the time it took
spares-rehearsal:
	@[ -f "$(REHEARSAL_START)/final.odb" ] || { echo "spares-rehearsal: REHEARSAL_START=$(REHEARSAL_START) holds no" \
	    "final.odb" >&2; exit 1; }
	@case "$(REHEARSAL_BUILD)" in build/?*) ;; *) echo "spares-rehearsal: REHEARSAL_BUILD must lie in build/" >&2; \
	    exit 1;; esac
	@rm -rf $(REHEARSAL_BUILD)
	@mkdir -p $(REHEARSAL_BUILD)
	@echo "spares rehearsal: start $(REHEARSAL_START), change $(REHEARSAL_CHANGE)" | tee $(REHEARSAL_BUILD)/start.txt
	@start=$$(date +%s); \
	taskset -c $(REHEARSAL_CPUS) $(MAKE) --no-print-directory rehearsal-steps; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "spares rehearsal: wall time $$seconds s on cores $(REHEARSAL_CPUS), exit $$status" \
	    | tee $(REHEARSAL_BUILD)/wall_time.txt; \
	exit $$status

rehearsal-steps: rehearsal-start rehearsal-rtl rehearsal-cone rehearsal-layout rehearsal-wires rehearsal-timing \
                 rehearsal-spares
	@cat $(REHEARSAL_BUILD)/spare_count.txt $(REHEARSAL_BUILD)/cuts.tsv $(REHEARSAL_BUILD)/wire_compare.log \
	    $(REHEARSAL_BUILD)/timing/final.SS.rpt $(REHEARSAL_BUILD)/timing/final.FF.rpt

# Copy of the start, which is never written
rehearsal-start:
	@mkdir -p $(REHEARSAL_COPY)
	cp $(REHEARSAL_START)/final.odb $(REHEARSAL_START)/final.def $(REHEARSAL_START)/spare_islands.csv $(REHEARSAL_COPY)/

# The RTL form of the change must still apply to the control RTL, because
# the cone and its boundary are written against it
rehearsal-rtl: rehearsal-start
	rm -rf $(REHEARSAL_BUILD)/source
	mkdir -p $(REHEARSAL_BUILD)/source
	cp -r rtl $(REHEARSAL_BUILD)/source/
	patch -p1 -s -d $(REHEARSAL_BUILD)/source < $(REHEARSAL_CHANGE)/rtl.patch

$(eval $(call cone_synthesis,$(REHEARSAL_BUILD)/cone,$(REHEARSAL_CHANGE)/change_cone.sv))

rehearsal-cone: rehearsal-rtl $(REHEARSAL_BUILD)/cone/change_cone.v

rehearsal-layout: rehearsal-cone flow/spare_eco.tcl flow/eco_common.tcl
	START_BUILD=$(REHEARSAL_COPY) FLOW_BUILD=$(REHEARSAL_BUILD) METAL_REVISION="$(REHEARSAL_METAL)" \
	    CONE_NETLIST=$(REHEARSAL_BUILD)/cone/change_cone.v CONE_BOUNDARY=$(REHEARSAL_CHANGE)/change_boundary.tsv \
	    SPARE_RECORD=$(REHEARSAL_COPY)/spare_islands.csv CHANGE_PREFIX=$(REHEARSAL_PREFIX) \
	    SPARE_ISLANDS="$(REHEARSAL_ISLANDS)" ECO_THREADS=$(REHEARSAL_THREADS) \
	    $(PNR) flow/spare_eco.tcl 2>&1 | tee $(REHEARSAL_BUILD)/spare_eco.log

# Routing of every net that the change did not touch, before and after
rehearsal-wires: rehearsal-layout
	python3 flow/wire_compare.py $(REHEARSAL_BUILD)/start.def $(REHEARSAL_BUILD)/final.def \
	    --touched $(REHEARSAL_BUILD)/touched_nets.txt --out $(REHEARSAL_BUILD)/wire_compare.txt \
	    2>&1 | tee $(REHEARSAL_BUILD)/wire_compare.log

# Control port paths at SS and hold at FF, of the start for reference and of
# the change, with the nets whose wiring the router moved
define rehearsal_timing
	TIMING_DEF=$(REHEARSAL_BUILD)/$(1).def TIMING_REPORT=$(REHEARSAL_BUILD)/timing/$(1).$(2).rpt TIMING_CORNER=$(2) \
	    MOVED_NETS=$(REHEARSAL_BUILD)/wire_compare.txt CHANGE_PREFIX=$(REHEARSAL_PREFIX) \
	    $(REHEARSAL_TIMER) flow/change_timing.tcl > $(REHEARSAL_BUILD)/timing/$(1).$(2).log 2>&1 \
	    $(if $(filter start,$(1)),|| true,|| { tail -30 $(REHEARSAL_BUILD)/timing/$(1).$(2).log; exit 1; })
endef

rehearsal-timing: rehearsal-wires
	@mkdir -p $(REHEARSAL_BUILD)/timing
	$(call rehearsal_timing,start,SS)
	$(call rehearsal_timing,start,FF)
	$(call rehearsal_timing,final,SS)
	$(call rehearsal_timing,final,FF)

# The spare check on the changed database, with the spares that it lists
rehearsal-spares: rehearsal-layout
	$(MAKE) --no-print-directory check-spares CHECKS_BUILD=$(REHEARSAL_BUILD)/checks \
	    CHECK_SPARE_DEF=$(REHEARSAL_BUILD)/final.def CHECK_SPARE_RECORD=$(REHEARSAL_COPY)/spare_islands.csv \
	    CHECK_SPARE_REVISION=$$(cat $(REHEARSAL_BUILD)/metal_revision.txt) \
	    CHECK_SPARE_USED=$(REHEARSAL_BUILD)/spares_used.csv \
	    CHECK_SPARE_START_DEF=$(REHEARSAL_BUILD)/start.def CHECK_SPARE_RELEASE=rehearsal \
	    > $(REHEARSAL_BUILD)/check_spares.log 2>&1 || { tail -30 $(REHEARSAL_BUILD)/check_spares.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $(REHEARSAL_BUILD)/check_spares.log | tail -3

# ------------------------------------------------------------------------------
# LEF against a release
# ------------------------------------------------------------------------------
# The LEF of release LEF_RELEASE is the reference: release 2.1's, from its
# own views recipe in its release tree, for the full-depth product, and
# release 3.0's, which is the main line's full-depth views, for the
# derivative. On a new outline the size, pin places and straps are listed as
# changed, while the signal pins, directions, layers, edges and order must
# equal the reference's. Against release 2.1 the scan pairs of chains 6 to 9
# change their places beside the control group, which keeps every west pin
# 0.384 um from the next. The derivative's cell has a name of its own.
LEF_RELEASE_kazbek_sru_1250c := 2.1
LEF_RELEASE_kazbek_sru_h     := 3.0
LEF_OPTIONS_kazbek_sru_1250c := --new-outline --west-moved 'scan_in[6]' 'scan_out[6]' 'scan_in[7]' 'scan_out[7]' \
                                'scan_in[8]' 'scan_out[8]' 'scan_in[9]' 'scan_out[9]'
LEF_OPTIONS_kazbek_sru_h     := --new-outline --renamed

LEF_MAIN_LINE_3.0 := build/views/kazbek_sru.lef

LEF_RELEASE   ?= $(LEF_RELEASE_$(LEVEL))
LEF_REFERENCE ?= $(or $(RELEASES_LEF_$(LEF_RELEASE)),$(LEF_MAIN_LINE_$(LEF_RELEASE)))
LEF_CURRENT   ?= $(LEVEL_BUILD)/views/$(LEVEL_TOP).lef
LEF_REPORT    ?= $(LEVEL_BUILD)/checks/lef_release_$(subst .,_,$(LEF_RELEASE)).log
LEF_OPTIONS   ?= $(LEF_OPTIONS_$(LEVEL))

.PHONY: check-lef-release

check-lef-release: $(LEF_CURRENT)
	@[ -n "$(LEF_REFERENCE)" ] || { echo "check-lef-release: no LEF of release $(LEF_RELEASE) is named" >&2; \
	    exit 1; }
	@[ -f $(LEF_REFERENCE) ] || { echo "check-lef-release: $(LEF_REFERENCE) is missing; the views of release" \
	    "$(LEF_RELEASE) write it" >&2; exit 1; }
	@mkdir -p $(dir $(LEF_REPORT))
	python3 checks/lef_compare.py $(LEF_REFERENCE) $(LEF_CURRENT) $(LEF_OPTIONS) 2>&1 | tee $(LEF_REPORT)
