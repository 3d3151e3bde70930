# ==============================================================================
# release_4_1.mk  Release 4.1 of kazbek_sru_h, a metal-only ECO
# ==============================================================================

# The main line's RTL, model, bench and scripts stay at release 4.0, so make
# rebuilds the release 4.0 layout in build/h/flow, which is the start of the
# ECO. The changes of release 4.1 are patches in eco/release_4_1, applied in
# order to a copy of the sources. A patch that does not exist yet is skipped.
# The layout stages that build RELEASE_4_1_FLOW stand in release_4_1_layout.mk.

# ------------------------------------------------------------------------------
# Folders and inputs
# ------------------------------------------------------------------------------
RELEASE_4_1                := build/h/release_4_1
RELEASE_4_1_FLOW           := $(RELEASE_4_1)/flow
RELEASE_4_1_SOURCE         := $(RELEASE_4_1)/src
RELEASE_4_1_DESIGN         := $(RELEASE_4_1)/design.json
RELEASE_4_1_SYNTH          := $(RELEASE_4_1)/synth
RELEASE_4_1_NETLIST        := $(RELEASE_4_1_SYNTH)/kazbek_sru_h.v
RELEASE_4_1_VIEWS          := $(RELEASE_4_1)/views
RELEASE_4_1_CHECK_BUILD    := $(RELEASE_4_1)/checks
RELEASE_4_1_CONFIG         := signoff/release_4_1/kazbek_sru_h.toml
RELEASE_4_1_SIGNOFF        := build/signoff/release_4_1

RELEASE_4_1_PATCHES        := $(wildcard $(addprefix eco/release_4_1/,rtl.patch model.patch bench.patch))
RELEASE_4_1_COPIED         := design.json designs rtl tb model sim
RELEASE_4_1_ORIGINALS      := design.json $(sort $(wildcard $(addsuffix /*,designs rtl tb model sim)))

# Files and include folders of the copy, read from its description when a
# recipe runs, since they exist only once the patches are applied
RELEASE_4_1_FILES          = $$(tclsh tools/design.tcl $(RELEASE_4_1_DESIGN) files)
RELEASE_4_1_INCLUDE        = $$(tclsh tools/design.tcl $(RELEASE_4_1_DESIGN) inc)

# Release 4.0's layout and LEF, and the metal revision of REVISION 0x53480102
RELEASE_4_0_FLOW           := build/h/flow
RELEASE_4_0_LEF            := build/h/views/kazbek_sru_h.lef
RELEASE_4_1_METAL_REVISION := 2

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The copy is made again only when the content of a source, a patch or the
# description script changes, because the hash file is rewritten only then.
$(RELEASE_4_1)/src.hash: $(RELEASE_4_1_ORIGINALS) $(RELEASE_4_1_PATCHES) eco/copy_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_4_1)/src.stamp: $(RELEASE_4_1)/src.hash
	rm -rf $(RELEASE_4_1_SOURCE)
	mkdir -p $(RELEASE_4_1_SOURCE)
	cp -r $(RELEASE_4_1_COPIED) $(RELEASE_4_1_SOURCE)/
	for patch in $(RELEASE_4_1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(RELEASE_4_1_SOURCE) < $$patch || exit 1; \
	done
	touch $@

$(RELEASE_4_1_DESIGN): $(RELEASE_4_1)/src.stamp eco/copy_design.py
	python3 eco/copy_design.py $(RELEASE_4_1_SOURCE)/designs/kazbek_sru_h.json $(RELEASE_4_1_SOURCE) $@

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Once releases.mk names the release commit of 4.1, its release-4.1 rebuilds
# the release from that commit, so the whole release in this tree keeps that
# name only until then. signoff-release-4.1 serves in both cases.
RELEASE_4_1_GOALS := release-4.1-sources release-4.1-synth release-4.1-equiv release-4.1-views \
                     release-4.1-lef release-4.1-checks signoff-release-4.1 \
                     $(if $(RELEASES_COMMIT_4.1),,release-4.1)

.PHONY: $(RELEASE_4_1_GOALS)

ifneq ($(LEVEL),kazbek_sru_h)

# The release is of kazbek_sru_h, so from another level each goal runs again
# at that one
$(RELEASE_4_1_GOALS):
	$(MAKE) --no-print-directory LEVEL=kazbek_sru_h $@

else

release-4.1-sources: $(RELEASE_4_1_DESIGN)

# ------------------------------------------------------------------------------
# Synthesis and equivalence
# ------------------------------------------------------------------------------
# The main line's synthesis command of the level, on the copy
$(RELEASE_4_1_NETLIST): $(RELEASE_4_1_DESIGN) $(RELEASE_4_1)/src.stamp $(SYNTH_SDC) $(SYNTH_SCRIPTS)
	@mkdir -p $(@D)
	$(call synthesize,$(@D),$(RELEASE_4_1_INCLUDE),$(RELEASE_4_1_FILES))

release-4.1-synth: $(RELEASE_4_1_NETLIST)

# The final netlist of the ECO against the patched RTL, guided by the stages
# of its synthesis. Any outcome but a proof fails.
# Each register built from a spare flop takes its synthesized name first.
$(RELEASE_4_1_FLOW)/register_names.txt: $(RELEASE_4_1_FLOW)/spares_used.csv $(RELEASE_4_1_NETLIST) \
                                       eco/register_names.py
	python3 eco/register_names.py $(RELEASE_4_1_FLOW)/spares_used.csv $(RELEASE_4_1_NETLIST) $@

release-4.1-equiv: release-4.1-layout release-4.1-synth $(RELEASE_4_1_FLOW)/register_names.txt
	$(call prove_equal,$(RELEASE_4_1_FLOW)/final.v,$(RELEASE_4_1_SYNTH),$(RELEASE_4_1_INCLUDE),$(RELEASE_4_1_FILES),$(RELEASE_4_1_FLOW)/register_names.txt)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The main line's views of the 4.1 layout in a folder of their own, and the
# patched RTL beside them as a plain source set with its file list in order
RELEASE_4_1_VIEW_SETTINGS := VIEWS=$(RELEASE_4_1_VIEWS) VIEWS_LAYOUT=$(RELEASE_4_1_FLOW)

$(RELEASE_4_1_VIEWS)/rtl/files.f: $(RELEASE_4_1_DESIGN)
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(RELEASE_4_1_FILES); do cp $$file $(@D)/; done
	for folder in $(RELEASE_4_1_INCLUDE); do find $$folder -maxdepth 1 -name '*.svh' -exec cp {} $(@D)/ ';'; done
	for file in $(RELEASE_4_1_FILES); do basename $$file; done > $@

release-4.1-views: release-4.1-layout $(RELEASE_4_1_VIEWS)/rtl/files.f
	$(MAKE) --no-print-directory views $(RELEASE_4_1_VIEW_SETTINGS)

# The LEF against release 4.0's from the level's own views: size, signal
# pins with their directions, layers and edges, and pin order must be equal,
# and the obstructions that the new wires change are listed.
release-4.1-lef: release-4.1-views
	$(MAKE) --no-print-directory $(RELEASE_4_0_LEF)
	$(MAKE) --no-print-directory check-lef-release $(RELEASE_4_1_VIEW_SETTINGS) LEF_RELEASE=4.0 \
	    LEF_REFERENCE=$(RELEASE_4_0_LEF) LEF_CURRENT=$(RELEASE_4_1_VIEWS)/kazbek_sru_h.lef \
	    LEF_REPORT=$(RELEASE_4_1_CHECK_BUILD)/lef_release_4_0.log LEF_OPTIONS=

# ------------------------------------------------------------------------------
# Checks of the 4.1 layout
# ------------------------------------------------------------------------------
# The masks of the change (release-4.1-masks) come with the layout. Then the
# main line's checks of the final database on the 4.1 layout and sources.
# The spare check takes the start's island record and chains, the spares that
# the change uses and its metal revision.
RELEASE_4_1_CHECK_SETTINGS := CHECKS_BUILD=$(RELEASE_4_1_CHECK_BUILD) CHECK_FINAL_DEF=$(RELEASE_4_1_FLOW)/final.def \
                              CHECK_SYNTH=$(RELEASE_4_1_NETLIST) CHECK_DESIGN=$(RELEASE_4_1_DESIGN) \
                              CHECK_MODEL=$(RELEASE_4_1_SOURCE)/$(BANK_MODEL) \
                              CHECK_SPARE_DEF=$(RELEASE_4_1_FLOW)/final.def \
                              CHECK_SPARE_RECORD=$(RELEASE_4_0_FLOW)/spare_islands.csv \
                              CHECK_SPARE_START_DEF=$(RELEASE_4_0_FLOW)/final.def \
                              CHECK_SPARE_USED=$(RELEASE_4_1_FLOW)/spares_used.csv \
                              CHECK_SPARE_REVISION=$(RELEASE_4_1_METAL_REVISION) CHECK_SPARE_RELEASE=4.1

release-4.1-checks: release-4.1-lef release-4.1-masks release-4.1-equiv
	$(MAKE) --no-print-directory hold-report HOLD_BUILD=$(RELEASE_4_1_FLOW)
	$(MAKE) --no-print-directory checks check-spares $(RELEASE_4_1_CHECK_SETTINGS)

# ------------------------------------------------------------------------------
# Release and sign-off
# ------------------------------------------------------------------------------
ifeq ($(RELEASES_COMMIT_4.1),)
release-4.1: release-4.1-sources release-4.1-synth release-4.1-layout release-4.1-views release-4.1-checks
endif

# The report goes to a folder of its own, beside release 4.0's.
signoff-release-4.1: release-4.1-synth release-4.1-views
	signoff run $(RELEASE_4_1_CONFIG) --out $(RELEASE_4_1_SIGNOFF)
	$(MAKE) --no-print-directory release-4.1-checks

endif
