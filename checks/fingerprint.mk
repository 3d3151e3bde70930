# ============================================================================
# fingerprint.mk  Fingerprints of the start layout and of a change
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The final layout of LEVEL (levels.mk) unless given
FINGERPRINT_DEF           ?= $(LEVEL_BUILD)/flow/final.def
FINGERPRINT_GDS           ?= $(LEVEL_BUILD)/flow/final.gds
FINGERPRINT_REFERENCE     ?=
FINGERPRINT_OUT           ?= $(LEVEL_BUILD)/fingerprint
FINGERPRINT_PYTHON        ?= $(or $(PYTHON_EXE),python3)
FINGERPRINT_ORIGIN        ?=

# DEF of the reference layout, when at hand, to name the differing components
FINGERPRINT_REFERENCE_DEF ?=

FINGERPRINT_VERSIONS := $(FINGERPRINT_OUT)/versions.txt
FINGERPRINT_SCRIPT   := $(FINGERPRINT_PYTHON) checks/fingerprint.py

.PHONY: fingerprint-check fingerprint-write FORCE

# ----------------------------------------------------------------------------
# Tool versions of this machine
# ----------------------------------------------------------------------------

$(FINGERPRINT_VERSIONS): FORCE
	@mkdir -p $(@D)
	tools/versions.sh --by-step > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Comparison with the reference
# ----------------------------------------------------------------------------

# The report is kept whatever the outcome. The pass file is made only on a
# pass, so that a stage depending on it stops on any difference.
define fingerprint_compare
	@test -n "$(FINGERPRINT_REFERENCE)" || { echo "FINGERPRINT_REFERENCE names no reference fingerprint" >&2; exit 1; }
	@rm -f $(FINGERPRINT_OUT)/start.pass
	$(FINGERPRINT_SCRIPT) compare --def $(FINGERPRINT_DEF) --gds $(FINGERPRINT_GDS) \
	    --versions $(FINGERPRINT_VERSIONS) --reference $(FINGERPRINT_REFERENCE) \
	    $(if $(FINGERPRINT_REFERENCE_DEF),--reference-def $(FINGERPRINT_REFERENCE_DEF)) \
	    --out $(FINGERPRINT_OUT)/compared.txt > $(FINGERPRINT_OUT)/compare.log 2>&1; \
	    status=$$?; cat $(FINGERPRINT_OUT)/compare.log; exit $$status
endef

fingerprint-check: $(FINGERPRINT_VERSIONS)
	$(fingerprint_compare)

# The inputs are stamped by content, so that another layout given by name
# is compared again even when its files are older than the pass file
$(FINGERPRINT_OUT)/start.stamp: $(FINGERPRINT_DEF) $(FINGERPRINT_GDS) $(FINGERPRINT_REFERENCE) \
                                $(FINGERPRINT_VERSIONS) checks/fingerprint.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FINGERPRINT_OUT)/start.pass: $(FINGERPRINT_OUT)/start.stamp
	$(fingerprint_compare)
	cp $(FINGERPRINT_OUT)/compare.log $@

# ----------------------------------------------------------------------------
# Masks of a metal-only change
# ----------------------------------------------------------------------------

# The changed layout's base-layer items must equal those of its start, and the
# mask layers that differ from the start are the masks of the change. The
# reference must hold mask layers, so a base-only fingerprint cannot serve.
FINGERPRINT_MASKS_REFERENCE ?=
FINGERPRINT_MASKS_DEF       ?= $(LEVEL_BUILD)/flow/final.def
FINGERPRINT_MASKS_GDS       ?= $(LEVEL_BUILD)/flow/final.gds
FINGERPRINT_MASKS_OUT       ?= $(LEVEL_BUILD)/fingerprint_masks

.PHONY: fingerprint-masks

fingerprint-masks: $(FINGERPRINT_VERSIONS)
	@test -n "$(FINGERPRINT_MASKS_REFERENCE)" || { echo "FINGERPRINT_MASKS_REFERENCE names no reference fingerprint" >&2; exit 1; }
	@mkdir -p $(FINGERPRINT_MASKS_OUT)
	$(FINGERPRINT_SCRIPT) masks --reference $(FINGERPRINT_MASKS_REFERENCE) \
	    --def $(FINGERPRINT_MASKS_DEF) --gds $(FINGERPRINT_MASKS_GDS) --versions $(FINGERPRINT_VERSIONS) \
	    --out $(FINGERPRINT_MASKS_OUT)/masks.txt --fingerprint-out $(FINGERPRINT_MASKS_OUT)/fingerprint.txt \
	    2>&1 | tee $(FINGERPRINT_MASKS_OUT)/masks.log

# ----------------------------------------------------------------------------
# Fingerprint of a layout
# ----------------------------------------------------------------------------

fingerprint-write: $(FINGERPRINT_VERSIONS)
	$(FINGERPRINT_SCRIPT) write --def $(FINGERPRINT_DEF) --gds $(FINGERPRINT_GDS) \
	    --versions $(FINGERPRINT_VERSIONS) --out $(FINGERPRINT_OUT)/fingerprint.txt \
	    $(if $(FINGERPRINT_ORIGIN),--origin "$(FINGERPRINT_ORIGIN)")

# ----------------------------------------------------------------------------
# Fingerprint of a release
# ----------------------------------------------------------------------------

# The release layout is fingerprinted once its spares rehearsal has passed,
# and the file is committed under eco/, where the rebuild of the release and
# every later metal-only change of its base revision are held to it. The
# layout must be that of the checked-out commit, with every stage stamp
# current, so the origin line can name that commit. The release and the base
# revision follow LEVEL, the base revision read from the REVISION value of
# the level's top.
FINGERPRINT_RELEASE_kazbek_sru_1250c := 3.0
FINGERPRINT_RELEASE_kazbek_sru_h     := 4.0

FINGERPRINT_RELEASE       ?= $(FINGERPRINT_RELEASE_$(LEVEL))
FINGERPRINT_BASE_REVISION ?= $(shell sed -n "s/.*define SRU_REVISION *32'h[0-9a-fA-F]\{4\}_\([0-9a-fA-F]\{2\}\).*/\1/p" \
                                 rtl/$(LEVEL_TOP).sv | xargs -r -I '{}' printf '%d' '0x{}')
FINGERPRINT_RELEASE_OUT   ?= $(LEVEL_BUILD)/fingerprint_$(subst .,_,$(FINGERPRINT_RELEASE))
FINGERPRINT_RELEASE_FILE  ?= eco/release_$(subst .,_,$(FINGERPRINT_RELEASE)).fingerprint
FINGERPRINT_REHEARSAL     ?= $(LEVEL_BUILD)/rehearsal

FINGERPRINT_COMMIT  = $(shell git rev-parse --short HEAD)
FINGERPRINT_STAMPS  = $(wildcard $(dir $(FINGERPRINT_DEF))*.stamp)

# A fingerprint is written again only while releases.mk names no commit for
# its release, so the one that a release rebuild is held to never changes.
FINGERPRINT_RELEASED = $(RELEASES_COMMIT_$(FINGERPRINT_RELEASE))

.PHONY: fingerprint-release

fingerprint-release: $(FINGERPRINT_VERSIONS)
	@[ -n "$(FINGERPRINT_RELEASE)" ] || { echo "fingerprint-release: no release is named for level $(LEVEL)" >&2; \
	    exit 1; }
	@[ -z "$(FINGERPRINT_RELEASED)" ] || [ ! -e $(FINGERPRINT_RELEASE_FILE) ] || { \
	    echo "fingerprint-release: $(FINGERPRINT_RELEASE_FILE) exists and release $(FINGERPRINT_RELEASE) was made at" \
	         "$(FINGERPRINT_RELEASED); remove it to write it again" >&2; exit 1; }
	@[ -n "$(FINGERPRINT_BASE_REVISION)" ] || { echo "fingerprint-release: no REVISION value in" \
	    "rtl/$(LEVEL_TOP).sv" >&2; exit 1; }
	@git diff --quiet HEAD || { echo "fingerprint-release: the tracked files differ from commit" \
	    "$(FINGERPRINT_COMMIT)" >&2; exit 1; }
	@[ -n "$(FINGERPRINT_STAMPS)" ] || { echo "fingerprint-release: no stage stamps beside $(FINGERPRINT_DEF)" >&2; \
	    exit 1; }
	@for stamp in $(FINGERPRINT_STAMPS); do \
	    sha256sum --check --quiet $$stamp > /dev/null 2>&1 || { \
	        echo "fingerprint-release: $$stamp is not current, so the layout is not that of commit" \
	             "$(FINGERPRINT_COMMIT)" >&2; exit 1; }; \
	done
	@[ $(FINGERPRINT_GDS) -nt $(FINGERPRINT_DEF) ] || { echo "fingerprint-release: $(FINGERPRINT_GDS) is missing or" \
	    "older than $(FINGERPRINT_DEF)" >&2; exit 1; }
	@grep -q 'exit 0$$' $(FINGERPRINT_REHEARSAL)/wall_time.txt 2>/dev/null \
	    && cmp -s $(FINGERPRINT_REHEARSAL)/start/final.def $(FINGERPRINT_DEF) || { \
	    echo "fingerprint-release: no passing spares rehearsal on $(FINGERPRINT_DEF) in $(FINGERPRINT_REHEARSAL)" >&2; \
	    exit 1; }
	@mkdir -p $(FINGERPRINT_RELEASE_OUT)
	$(FINGERPRINT_SCRIPT) write --def $(FINGERPRINT_DEF) --gds $(FINGERPRINT_GDS) \
	    --versions $(FINGERPRINT_VERSIONS) --out $(FINGERPRINT_RELEASE_OUT)/fingerprint.txt \
	    --origin "the release $(FINGERPRINT_RELEASE) layout built by make LEVEL=$(LEVEL) finish at commit $(FINGERPRINT_COMMIT), base revision $(FINGERPRINT_BASE_REVISION)"
	cp $(FINGERPRINT_RELEASE_OUT)/fingerprint.txt $(FINGERPRINT_RELEASE_FILE)
