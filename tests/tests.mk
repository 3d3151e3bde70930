# ==============================================================================
# tests.mk  Project tests beside the sign-off bench
# ==============================================================================

# The tests run on the sources that a design description names, design.json
# by default. The tests are run by a second make, which reads its file lists,
# so that a description written by an earlier step can be named.
TESTS_DESIGN  ?= design.json
TESTS_BUILD   ?= build/tests
TESTS_THREADS ?= 3
TESTS_PYTHON  ?= python3
TESTS_QUERY    = $(if $(wildcard $(TESTS_DESIGN)),$(shell $(TESTS_PYTHON) -c \
                     'import json, sys; design = json.load(open(sys.argv[1])); print($(1))' $(TESTS_DESIGN)))

TESTS_FILES  := $(call TESTS_QUERY," ".join(design["files"]))
BENCH_TOP    := $(call TESTS_QUERY,design["bench"]["top"])
BENCH_FILES  := $(call TESTS_QUERY," ".join(design["bench"]["files"]))
BENCH_RUNS   := $(call TESTS_QUERY,len(design["bench"]["plusargs"]))
BENCH_MAIN   := $(filter %kazbek_sru_tb.sv,$(BENCH_FILES))
MACRO_MODEL  := sim/fakeram_256x64.sv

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
$(TESTS_BUILD)/design.stamp: $(TESTS_DESIGN) $(TESTS_FILES) $(BENCH_FILES) FORCE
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
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

# The bench's main process is one function of some megabytes, which the C++
# compiler takes about twenty minutes to optimize, so nothing is optimized.
LANES_OPT     := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(LANES_BUILD)/lanes%/obj/bench: $(LANES_DESIGN) $(BENCH_FILES) $(MACRO_MODEL) $(TESTS_MODELS) \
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
	@printf '%s\n' $(abspath $(RANDOM_FILES)) > $@

$(RANDOM_BUILD)/%.log: $(RANDOM_BUILD)/files.f tests/random_start/run_random.tcl $(TESTS_DESIGN) tests-always
	@tclsh tests/random_start/run_random.tcl $(TESTS_DESIGN) "$(RANDOM_SIM)" $< $@.part $* && mv $@.part $@

test-random-start-runs: $(foreach test,$(RANDOM_TESTS),$(foreach seed,$(RANDOM_SEEDS),$(RANDOM_BUILD)/$(test)-$(seed).log))
	@echo "test-random-start: $(words $^) runs passed from random start states"
