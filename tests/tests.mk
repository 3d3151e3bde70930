# ==============================================================================
# tests.mk  Project tests beside the sign-off bench
# ==============================================================================

# The tests run on the sources that a design description names, the level's
# own by default. The tests are run by a second make, which reads its file
# lists, so that a description written by an earlier step can be named.
TESTS_DESIGN  ?= $(LEVEL_DESIGN)
TESTS_BUILD   ?= $(LEVEL_BUILD)/tests
TESTS_THREADS ?= 3
TESTS_PYTHON  ?= python3
TESTS_QUERY    = $(if $(wildcard $(TESTS_DESIGN)),$(shell $(TESTS_PYTHON) -c \
                     'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(TESTS_DESIGN)))

TESTS_FILES  := $(call TESTS_QUERY," ".join(design["files"]))
BENCH_TOP    := $(call TESTS_QUERY,design["bench"]["top"])
BENCH_FILES  := $(call TESTS_QUERY," ".join(design["bench"]["files"]))
BENCH_RUNS   := $(call TESTS_QUERY,len(design["bench"]["plusargs"]))
BENCH_MAIN   := $(filter %_tb.sv,$(BENCH_FILES))
MACRO_MODEL  ?= $(BANK_MODEL)

# Folders of included files. The half-depth bench includes the full-depth
# one, so every bench file in them counts as a source of the bench.
TESTS_INC    := $(call TESTS_QUERY," ".join(design["inc"] + design["bench"]["inc"]))
TESTS_TOP    := $(call TESTS_QUERY,design["top"])
TESTS_FLAGS  := $(addprefix -I,$(TESTS_INC)) -DSRU_DESIGN_TOP=$(TESTS_TOP)
BENCH_SOURCES := $(sort $(BENCH_FILES) $(wildcard $(addsuffix /*.sv,$(TESTS_INC)) $(addsuffix /*.svh,$(TESTS_INC))))

.PHONY: test-lanes test-random-start test-lanes-runs test-random-start-runs tests-always

tests-always:

test-lanes test-random-start: $(TESTS_DESIGN)
	@$(MAKE) --no-print-directory $@-runs

# ------------------------------------------------------------------------------
# Design stamp
# ------------------------------------------------------------------------------

# Holds the hashes of the design description and of every file that it lists,
# so that a change of the sources, or another TESTS_DESIGN, rebuilds the
# benches even where the files are older than the last build
$(TESTS_BUILD)/design.stamp: $(TESTS_DESIGN) $(TESTS_FILES) $(BENCH_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Kit cells that the RTL places itself (the metal revision ties) take the
# Liberty models, and the clock gate takes its own
TESTS_MODELS := $(TESTS_BUILD)/models/kit_cells.v $(TESTS_BUILD)/models/own_cells.v

$(TESTS_BUILD)/models/own_cells.v: $(TESTS_BUILD)/design.stamp checks/cell_models.py
	@mkdir -p $(@D)
	$(TESTS_PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import cell_models; cell_models.build(sys.argv[2:], sys.argv[1])' \
	    $(@D) $(TESTS_FILES)

$(TESTS_BUILD)/models/kit_cells.v: $(TESTS_BUILD)/models/own_cells.v

# ------------------------------------------------------------------------------
# Testbench at 6 and 7 lanes
# ------------------------------------------------------------------------------

# The bench builds the design at the width named in KAZBEK_SRU_LANES, and
# every run of the design description runs with the model at the same width.
# LANES_REPACK swaps in another repacker, to see the test fail on a broken one.
LANES_WIDTHS  := 6 7
LANES_BUILD   ?= $(TESTS_BUILD)/lanes
LANES_REPACK  ?= $(filter %sru_repack.sv,$(TESTS_FILES))
LANES_DESIGN  := $(patsubst $(filter %sru_repack.sv,$(TESTS_FILES)),$(LANES_REPACK),$(TESTS_FILES))
LANES_INDICES := $(shell seq 0 $$(($(BENCH_RUNS) - 1)))
LANES_FLAGS   := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY $(TESTS_FLAGS)

# The bench's main process is one function of some megabytes, which the C++
# compiler takes about twenty minutes to optimize, so nothing is optimized.
LANES_OPT     := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(LANES_BUILD)/lanes%/obj/bench: $(LANES_DESIGN) $(BENCH_SOURCES) $(MACRO_MODEL) $(TESTS_MODELS) \
                                 $(TESTS_BUILD)/design.stamp tests/tests.mk
	@mkdir -p $(@D)
	verilator $(LANES_FLAGS) -DKAZBEK_SRU_LANES=$* --top-module $(BENCH_TOP) --Mdir $(@D) -o bench \
	    -j $(TESTS_THREADS) --output-groups $(TESTS_THREADS) --output-split-cfuncs 1000 $(LANES_OPT) \
	    $(TESTS_MODELS) $(MACRO_MODEL) $(LANES_DESIGN) $(BENCH_FILES) \
	    > $(LANES_BUILD)/lanes$*/build.log 2>&1 || { tail -20 $(LANES_BUILD)/lanes$*/build.log; exit 1; }

define lanes_runs
$(LANES_BUILD)/lanes$(1)/run%.log: $(LANES_BUILD)/lanes$(1)/obj/bench tests/lanes/run_bench.tcl $(TESTS_DESIGN) tests-always
	@tclsh tests/lanes/run_bench.tcl $(TESTS_DESIGN) $$< $$@.part $(1) $$* && mv $$@.part $$@
endef

$(foreach width,$(LANES_WIDTHS),$(eval $(call lanes_runs,$(width))))

test-lanes-runs: $(foreach width,$(LANES_WIDTHS),$(foreach index,$(LANES_INDICES),$(LANES_BUILD)/lanes$(width)/run$(index).log))
	@echo "test-lanes: $(words $^) runs passed at $(LANES_WIDTHS) lanes"

# ------------------------------------------------------------------------------
# Reset tests from a random start state
# ------------------------------------------------------------------------------

# Every register of the design starts at random, and the RTL's assertions are
# live once the testbench has seen both resets. A probe checks that moment
# against the synchronizer outputs. RANDOM_BENCH swaps in another testbench,
# to see the test fail on a broken assertion gate.
RANDOM_SIM   ?= sh tools/random_start_sim.sh
RANDOM_BUILD ?= $(TESTS_BUILD)/random_start
RANDOM_BENCH ?= $(BENCH_MAIN)
RANDOM_TESTS := resets ctlreset
RANDOM_SEEDS := 1 2 3 4 5 6 7 8
RANDOM_FILES := $(TESTS_MODELS) $(MACRO_MODEL) $(TESTS_FILES) \
                $(patsubst $(BENCH_MAIN),$(RANDOM_BENCH),$(BENCH_FILES)) tests/random_start/reset_probe.sv

$(RANDOM_BUILD)/files.f: $(RANDOM_FILES) $(TESTS_BUILD)/design.stamp tests-always
	@mkdir -p $(@D)
	@printf '%s\n' +define+RESET_PROBE_BENCH=$(BENCH_TOP) $(addprefix +incdir+,$(abspath $(TESTS_INC))) \
	    $(abspath $(RANDOM_FILES)) > $@

$(RANDOM_BUILD)/%.log: $(RANDOM_BUILD)/files.f tests/random_start/run_random.tcl $(TESTS_DESIGN) tests-always
	@tclsh tests/random_start/run_random.tcl $(TESTS_DESIGN) "$(RANDOM_SIM)" $< $@.part $* && mv $@.part $@

test-random-start-runs: $(foreach test,$(RANDOM_TESTS),$(foreach seed,$(RANDOM_SEEDS),$(RANDOM_BUILD)/$(test)-$(seed).log))
	@echo "test-random-start: $(words $^) runs passed from random start states"

# ------------------------------------------------------------------------------
# Benches against a build of the other depth
# ------------------------------------------------------------------------------

# Each bench runs its twelve runs against a build of its own depth, where all
# must pass, and against the other depth's top compiled under the bench's own
# DUT module name, where all must fail. CROSSED_OTHER_FULL and
# CROSSED_OTHER_HALF name the description whose sources stand in for the other
# depth; naming the bench's own description there must fail this test.
CROSSED_BUILD      ?= build/tests/crossed
CROSSED_FULL       := design.json
CROSSED_HALF       := designs/kazbek_sru_h.json
CROSSED_OTHER_FULL ?= $(CROSSED_HALF)
CROSSED_OTHER_HALF ?= $(CROSSED_FULL)
CROSSED_QUERY       = $(shell $(TESTS_PYTHON) -c \
                          'import json, sys; design = json.load(open(sys.argv[1])); print($(2))' $(1))

# Pairing: name, bench description, source description, expected verdict
CROSSED_PAIRINGS := full-own full-other half-own half-other
CROSSED_BENCH_full-own   := $(CROSSED_FULL)
CROSSED_SOURCE_full-own  := $(CROSSED_FULL)
CROSSED_EXPECT_full-own  := pass
CROSSED_BENCH_full-other := $(CROSSED_FULL)
CROSSED_SOURCE_full-other:= $(CROSSED_OTHER_FULL)
CROSSED_EXPECT_full-other:= fail
CROSSED_BENCH_half-own   := $(CROSSED_HALF)
CROSSED_SOURCE_half-own  := $(CROSSED_HALF)
CROSSED_EXPECT_half-own  := pass
CROSSED_BENCH_half-other := $(CROSSED_HALF)
CROSSED_SOURCE_half-other:= $(CROSSED_OTHER_HALF)
CROSSED_EXPECT_half-other:= fail

define crossed_pairing
$(1)_BENCH_TOP   := $$(call CROSSED_QUERY,$$(CROSSED_BENCH_$(1)),design["bench"]["top"])
$(1)_BENCH_FILES := $$(call CROSSED_QUERY,$$(CROSSED_BENCH_$(1))," ".join(design["bench"]["files"]))
$(1)_DUT         := $$(call CROSSED_QUERY,$$(CROSSED_BENCH_$(1)),design["top"])
$(1)_TOP         := $$(call CROSSED_QUERY,$$(CROSSED_SOURCE_$(1)),design["top"])
$(1)_FILES       := $$(call CROSSED_QUERY,$$(CROSSED_SOURCE_$(1))," ".join(design["files"]))
$(1)_MODEL       := $$(call CROSSED_QUERY,$$(CROSSED_SOURCE_$(1))," ".join("sim/" + name + ".sv" for name in design["macros"]))
$(1)_INC         := $$(call CROSSED_QUERY,$$(CROSSED_SOURCE_$(1))," ".join(design["inc"]))
$(1)_BENCH_INC   := $$(call CROSSED_QUERY,$$(CROSSED_BENCH_$(1))," ".join(design["bench"]["inc"]))
$(1)_RENAMED     := $(CROSSED_BUILD)/$(1)/rtl/$$($(1)_DUT).sv
$(1)_SOURCES     := $$(if $$(filter $$($(1)_DUT),$$($(1)_TOP)),$$($(1)_FILES),\
                        $$(patsubst %/$$($(1)_TOP).sv,$$($(1)_RENAMED),$$($(1)_FILES)))

# The other top under the bench's DUT name, one line changed
$$($(1)_RENAMED): $$(filter %/$$($(1)_TOP).sv,$$($(1)_FILES)) tests/tests.mk
	@mkdir -p $$(@D)
	sed 's/^module $$($(1)_TOP)$$$$/module $$($(1)_DUT)/' $$< > $$@
	@test "$$$$(diff $$< $$@ | grep -c '^>')" = 1 || { echo "crossed: $$@ is not $$< with one line renamed"; exit 1; }

# The file list of the pairing, rewritten only when it changes, so that
# naming other sources rebuilds the bench
$(CROSSED_BUILD)/$(1)/sources.stamp: FORCE
	@mkdir -p $$(@D)
	@echo $$(CROSSED_BENCH_$(1)) $$(CROSSED_SOURCE_$(1)) $$($(1)_MODEL) $$($(1)_SOURCES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(CROSSED_BUILD)/$(1)/obj/bench: $$($(1)_SOURCES) $$($(1)_MODEL) $$($(1)_BENCH_FILES) $$(BENCH_SOURCES) $(TESTS_MODELS) \
                                 $$(CROSSED_BENCH_$(1)) $$(CROSSED_SOURCE_$(1)) $(CROSSED_BUILD)/$(1)/sources.stamp
	@mkdir -p $$(@D)
	verilator $$(filter-out -I%,$(LANES_FLAGS)) $$(addprefix -I,$$($(1)_INC) $$($(1)_BENCH_INC)) \
	    --top-module $$($(1)_BENCH_TOP) --Mdir $$(@D) -o bench -j $(TESTS_THREADS) --output-groups $(TESTS_THREADS) \
	    --output-split-cfuncs 1000 $(LANES_OPT) $(TESTS_MODELS) $$($(1)_MODEL) $$($(1)_SOURCES) $$($(1)_BENCH_FILES) \
	    > $(CROSSED_BUILD)/$(1)/build.log 2>&1 || { tail -20 $(CROSSED_BUILD)/$(1)/build.log; exit 1; }

$(CROSSED_BUILD)/$(1)/run%.log: $(CROSSED_BUILD)/$(1)/obj/bench tests/crossed/run_crossed.tcl tests-always
	@tclsh tests/crossed/run_crossed.tcl $$(CROSSED_BENCH_$(1)) $$< $$@.run $$(CROSSED_EXPECT_$(1)) $$* $(1) > $$@.part; \
	    status=$$$$?; cat $$@.part; test $$$$status = 0 && mv $$@.part $$@

$(1)_RUNS        := $$(call CROSSED_QUERY,$$(CROSSED_BENCH_$(1)),len(design["bench"]["plusargs"]))
CROSSED_LOGS += $$(foreach index,$$(shell seq 0 $$$$(($$($(1)_RUNS) - 1))),$(CROSSED_BUILD)/$(1)/run$$(index).log)
endef

$(foreach pairing,$(CROSSED_PAIRINGS),$(eval $(call crossed_pairing,$(pairing))))

.PHONY: test-crossed test-crossed-runs

test-crossed: $(CROSSED_FULL) $(CROSSED_HALF)
	@$(MAKE) --no-print-directory -k test-crossed-runs

test-crossed-runs: $(CROSSED_LOGS)
	@echo "test-crossed: $(words $^) runs as expected: each bench passes against its own depth and fails in every run against the other"
