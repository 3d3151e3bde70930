# ==============================================================================
# releases.mk  Rebuilds of earlier releases from their own commits
# ==============================================================================

# ------------------------------------------------------------------------------
# Release commits
# ------------------------------------------------------------------------------
# Each release is rebuilt by its own recipe from a plain tree of its commit,
# never from the files of the main line. The layouts are then held to the
# main line's committed fingerprints.
RELEASES_ROOT       := build/releases
RELEASES_CHECKS     := $(RELEASES_ROOT)/checks
RELEASES_COMMIT_1.0 := 114dfaf1cf48add4a916ca5629780e89caca9460
RELEASES_COMMIT_1.1 := d9d3e30217e931369f8937b6365bc320e1786825
RELEASES_COMMIT_1.2 := 8bc0648b1dc27859033743b2280ada1aad8109ff
RELEASES_COMMIT_2.0 := 07da080917e7d0b17b06c691755f7f6180a7e675

# Release 2.1 was first committed as 6b0b934 and signed off on a stand-in
# layout; its release commit is the second, on the same layout, whose
# testbench runs on base revision 3. eco/release_2_1.fingerprint holds both.
RELEASES_COMMIT_2.1 := d7e773dd58f699c6a40f72f7c38039718e64eeb8

# Release 3.0, the compact outline on base revision 4
RELEASES_COMMIT_3.0 := 40a9afa5ee4dc013c4adcfff3c26c1c3f073deb7

# Release 4.0, the half-depth derivative kazbek_sru_h on its base revision 1
RELEASES_COMMIT_4.0 := dbec698a7e674c91039082f62828d7b7287a341d

# Release 4.1, a metal-only ECO on the release 4.0 layout, named once its
# release commit exists
RELEASES_COMMIT_4.1 := e2c77463bec5cee57660deeca122fc679af7230f

RELEASES_LIST       := 1.0 1.1 1.2 2.0 2.1 $(if $(RELEASES_COMMIT_3.0),3.0) $(if $(RELEASES_COMMIT_4.0),4.0) \
                       $(if $(RELEASES_COMMIT_4.1),4.1)

# Goal of each release's own Makefile that ends at its final layout
RELEASES_GOAL_1.0   := finish
RELEASES_GOAL_1.1   := release-1.1
RELEASES_GOAL_1.2   := release-1.2
RELEASES_GOAL_2.0   := finish
RELEASES_GOAL_2.1   := finish
RELEASES_GOAL_3.0   := finish
RELEASES_GOAL_4.0   := finish
RELEASES_GOAL_4.1   := release-4.1-layout

# Level of the release's own make, where its tree builds both products. The
# trees before release 4.0 build one product and take no level.
RELEASES_LEVEL_4.0  := kazbek_sru_h
RELEASES_LEVEL_4.1  := kazbek_sru_h

# Layouts that each release tree builds, and where they lie in it
RELEASES_LAYOUTS_1.0 := 1.0
RELEASES_LAYOUTS_1.1 := 1.0 1.1
RELEASES_LAYOUTS_1.2 := 1.0 1.1 1.2
RELEASES_LAYOUTS_2.0 := 2.0
RELEASES_LAYOUTS_2.1 := 2.1
RELEASES_LAYOUTS_3.0 := 3.0
RELEASES_LAYOUTS_4.0 := 4.0
RELEASES_LAYOUTS_4.1 := 4.0 4.1

RELEASES_FOLDER_1.0 := build/flow
RELEASES_FOLDER_1.1 := build/release_1_1/flow
RELEASES_FOLDER_1.2 := build/release_1_2/flow
RELEASES_FOLDER_2.0 := build/flow
RELEASES_FOLDER_2.1 := build/flow
RELEASES_FOLDER_3.0 := build/flow
RELEASES_FOLDER_4.0 := build/h/flow
RELEASES_FOLDER_4.1 := build/h/release_4_1/flow

# ------------------------------------------------------------------------------
# Release make
# ------------------------------------------------------------------------------
# The release's make starts from the user's environment. Every variable that
# the main line's makefiles set or that the command line gives is removed,
# because the 1.x flow reads settings such as FLOW_SETTINGS, START_BUILD and
# PNR_HOOKS from the environment. MAKEFLAGS goes too, so the release's
# recipe runs one step at a time as it was released.
RELEASES_CPUS    ?= 0-7
RELEASES_PYTHON  ?= $(or $(PYTHON_EXE),python3)
RELEASES_KEEP    := PATH HOME SHELL
RELEASES_REMOVED  = MAKEFLAGS MFLAGS MAKEOVERRIDES GNUMAKEFLAGS \
                    $(filter-out $(RELEASES_KEEP),$(foreach name,$(.VARIABLES), \
                        $(if $(filter file override command,$(origin $(name))),$(name))))

# Every tool of the release runs on the cores in RELEASES_CPUS, sign-off
# included, which takes its core count from the process affinity. The
# release's own thread settings are kept.
RELEASES_MAKE = env $(addprefix -u ,$(RELEASES_REMOVED)) taskset -c $(RELEASES_CPUS) make

# Goal $(2) of release $(1), with the release's level where it has one
releases_goal = $(strip $(addprefix LEVEL=,$(RELEASES_LEVEL_$(1))) $(2))

RELEASES_VERSIONS := $(RELEASES_CHECKS)/versions.txt

# ------------------------------------------------------------------------------
# Release tree
# ------------------------------------------------------------------------------
# $(1) is the release. The tree is extracted once per commit, with the sums
# of its files kept beside it, and is checked against them before each use.
define releases_tree

	@git cat-file -e '$(RELEASES_COMMIT_$(1))^{commit}' 2>/dev/null || { \
	    echo "release $(1): commit $(RELEASES_COMMIT_$(1)) is not in this repository;" \
	         "a shallow clone lacks it (git fetch --unshallow)" >&2; exit 1; }
	@if [ "$$$$(cat $(RELEASES_ROOT)/$(1).commit 2>/dev/null)" != $(RELEASES_COMMIT_$(1)) ]; then \
	    echo "release $(1): extracting commit $(RELEASES_COMMIT_$(1)) into $(RELEASES_ROOT)/$(1)"; \
	    rm -rf $(RELEASES_ROOT)/$(1).commit $(RELEASES_ROOT)/$(1).sha256 $(RELEASES_ROOT)/$(1); \
	    mkdir -p $(RELEASES_ROOT)/$(1); \
	    git archive $(RELEASES_COMMIT_$(1)) | tar -x -C $(RELEASES_ROOT)/$(1) || exit 1; \
	    git archive $(RELEASES_COMMIT_$(1)) | tar -t | grep -v '/$$$$' \
	        | (cd $(RELEASES_ROOT)/$(1) && xargs -d '\n' sha256sum) > $(RELEASES_ROOT)/$(1).sha256 || exit 1; \
	    echo $(RELEASES_COMMIT_$(1)) > $(RELEASES_ROOT)/$(1).commit; \
	fi
	@cd $(RELEASES_ROOT)/$(1) && sha256sum --check --quiet $(abspath $(RELEASES_ROOT)/$(1).sha256) || { \
	    echo "release $(1): the tree differs from commit $(RELEASES_COMMIT_$(1)); remove $(RELEASES_ROOT)/$(1).commit" \
	         "to extract it again" >&2; exit 1; }
endef

# ------------------------------------------------------------------------------
# Fingerprint comparison
# ------------------------------------------------------------------------------
# $(1) is the release tree, $(2) the release of the layout in it. The pass
# file is made only on a pass, and the comparison is skipped while the
# stamped inputs and the pass file stay as they are. A layout of release
# 1.2 or later must also equal its reference on every metal and via layer,
# which the base-layer comparison does not read.
RELEASES_WITH_MASKS := 1.2 2.0 2.1 3.0 4.0 4.1

define releases_compare

	@mkdir -p $(RELEASES_CHECKS)/$(1)/$(2)
	@cd $(RELEASES_CHECKS)/$(1)/$(2) && sha256sum $(foreach file,final.def final.gds, \
	    $(abspath $(RELEASES_ROOT)/$(1)/$(RELEASES_FOLDER_$(2))/$(file))) \
	    $(abspath eco/release_$(subst .,_,$(2)).fingerprint checks/fingerprint.py $(RELEASES_VERSIONS)) > stamp.new
	@cd $(RELEASES_CHECKS)/$(1)/$(2) && if cmp -s stamp.new stamp && [ -f pass ]; then \
	    rm stamp.new; echo "release $(1): layout $(2) unchanged since its fingerprint passed"; \
	else \
	    rm -f pass; mv stamp.new stamp; \
	fi
	@[ -f $(RELEASES_CHECKS)/$(1)/$(2)/pass ] || { \
	    $(RELEASES_PYTHON) checks/fingerprint.py compare \
	        --def $(RELEASES_ROOT)/$(1)/$(RELEASES_FOLDER_$(2))/final.def \
	        --gds $(RELEASES_ROOT)/$(1)/$(RELEASES_FOLDER_$(2))/final.gds \
	        --versions $(RELEASES_VERSIONS) --reference eco/release_$(subst .,_,$(2)).fingerprint \
	        --out $(RELEASES_CHECKS)/$(1)/$(2)/compared.txt > $(RELEASES_CHECKS)/$(1)/$(2)/compare.log 2>&1; \
	    status=$$$$?; cat $(RELEASES_CHECKS)/$(1)/$(2)/compare.log; [ $$$$status = 0 ] || exit 1; \
	    $(if $(filter $(RELEASES_WITH_MASKS),$(2)), \
	    $(RELEASES_PYTHON) checks/fingerprint.py masks --reference eco/release_$(subst .,_,$(2)).fingerprint \
	        --current $(RELEASES_CHECKS)/$(1)/$(2)/compared.txt --out $(RELEASES_CHECKS)/$(1)/$(2)/masks.txt \
	        > $(RELEASES_CHECKS)/$(1)/$(2)/masks.log 2>&1; \
	    status=$$$$?; cat $(RELEASES_CHECKS)/$(1)/$(2)/masks.log; [ $$$$status = 0 ] || exit 1; \
	    grep -qx 'masks of the change: none' $(RELEASES_CHECKS)/$(1)/$(2)/masks.log || { \
	        echo "FAIL release $(1): layout $(2) differs from eco/release_$(subst .,_,$(2)).fingerprint on the masks above"; \
	        exit 1; };) \
	    cp $(RELEASES_CHECKS)/$(1)/$(2)/compare.log $(RELEASES_CHECKS)/$(1)/$(2)/pass; }
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# release-X builds release X from its commit and compares its layouts;
# release-X-signoff then runs that commit's own sign-off on the same tree.
.PHONY: $(foreach release,$(RELEASES_LIST),release-$(release) release-$(release)-signoff) releases-versions

releases-versions:
	@mkdir -p $(RELEASES_CHECKS)
	tools/versions.sh --by-step > $(RELEASES_VERSIONS).new
	@if cmp -s $(RELEASES_VERSIONS).new $(RELEASES_VERSIONS); then rm $(RELEASES_VERSIONS).new; \
	else mv $(RELEASES_VERSIONS).new $(RELEASES_VERSIONS); fi

define releases_targets
release-$(1): releases-versions
	$(call releases_tree,$(1))
	@echo "release $(1): make $(call releases_goal,$(1),$(RELEASES_GOAL_$(1))) in $(RELEASES_ROOT)/$(1)" \
	     "on cores $$(RELEASES_CPUS)"
	@cd $(RELEASES_ROOT)/$(1) && $$(RELEASES_MAKE) $(call releases_goal,$(1),$(RELEASES_GOAL_$(1)))
	$(foreach layout,$(RELEASES_LAYOUTS_$(1)),$(call releases_compare,$(1),$(layout)))

release-$(1)-signoff: release-$(1)
	$(call releases_tree,$(1))
	@echo "release $(1): make $(call releases_goal,$(1),signoff) in $(RELEASES_ROOT)/$(1)" \
	     "on cores $$(RELEASES_CPUS)"
	@cd $(RELEASES_ROOT)/$(1) && $$(RELEASES_MAKE) $(call releases_goal,$(1),signoff)
	$(foreach layout,$(RELEASES_LAYOUTS_$(1)),$(call releases_compare,$(1),$(layout)))
endef
$(foreach release,$(RELEASES_LIST),$(eval $(call releases_targets,$(release))))

# ------------------------------------------------------------------------------
# Views of releases 1.2, 2.0 and 2.1
# ------------------------------------------------------------------------------
# Each release's own views recipe in its tree, for the comparison of the LEF:
# release 2.0 was held to release 1.2's LEF and release 2.1 to release 2.0's,
# as drop-ins, and the main line on its new outline keeps release 2.1's pins,
# edges and order.
RELEASES_VIEWS   := 1.2 2.0 2.1
RELEASES_LEF_1.2 := $(RELEASES_ROOT)/1.2/build/release_1_2/views/kazbek_sru.lef
RELEASES_LEF_2.0 := $(RELEASES_ROOT)/2.0/build/views/kazbek_sru.lef
RELEASES_LEF_2.1 := $(RELEASES_ROOT)/2.1/build/views/kazbek_sru.lef

.PHONY: $(foreach release,$(RELEASES_VIEWS),release-$(release)-views)

# The tree steps are expanded through eval, as for the other targets, since
# their shell text is escaped for a second expansion.
define releases_views
release-$(1)-views: release-$(1)
	$(call releases_tree,$(1))
	@echo "release $(1): make views in $(RELEASES_ROOT)/$(1) on cores $$(RELEASES_CPUS)"
	@cd $(RELEASES_ROOT)/$(1) && $$(RELEASES_MAKE) views
endef
$(foreach release,$(RELEASES_VIEWS),$(eval $(call releases_views,$(release))))
