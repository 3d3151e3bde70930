# ==============================================================================
# tests.mk  Project tests beside the sign-off bench
# ==============================================================================

TESTS_BUILD   ?= build/tests
TESTS_THREADS ?= 3
TESTS_PYTHON  ?= python3
DESIGN_FILES  ?= $(shell tclsh tools/design.tcl design.json files)

BENCH_TOP   := $(shell $(TESTS_PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell $(TESTS_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS  := $(shell $(TESTS_PYTHON) -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
MACRO_MODEL := sim/fakeram_256x64.sv

.PHONY: test-lanes test-random-start tests-always

tests-always:

# ------------------------------------------------------------------------------
# Clock gate model
# ------------------------------------------------------------------------------

$(TESTS_BUILD)/models/own_cells.v: $(DESIGN_FILES) checks/cell_models.py
	@mkdir -p $(@D)
	$(TESTS_PYTHON) -c 'import sys; sys.path.insert(0, "checks"); import cell_models; cell_models.build(sys.argv[2:], sys.argv[1])' \
	    $(@D) $(DESIGN_FILES)

# ------------------------------------------------------------------------------
# Testbench at 6 and 7 lanes
# ------------------------------------------------------------------------------

# The bench builds the design at the width named in KAZBEK_SRU_LANES, and
# every run of design.json runs with the model at the same width.
# LANES_REPACK swaps in another repacker, to see the test fail on a broken one.
LANES_WIDTHS  := 6 7
LANES_BUILD   ?= $(TESTS_BUILD)/lanes
LANES_REPACK  ?= rtl/sru_repack.sv
LANES_DESIGN  := $(patsubst rtl/sru_repack.sv,$(LANES_REPACK),$(DESIGN_FILES))
LANES_INDICES := $(shell seq 0 $$(($(BENCH_RUNS) - 1)))
LANES_FLAGS   := --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY

# The bench's main process is one function of some megabytes, which the C++
# compiler takes about twenty minutes to optimize, so nothing is optimized.
LANES_OPT     := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(LANES_BUILD)/lanes%/obj/bench: $(LANES_DESIGN) $(BENCH_FILES) $(MACRO_MODEL) $(TESTS_BUILD)/models/own_cells.v \
                                 tests/tests.mk
	@mkdir -p $(@D)
	verilator $(LANES_FLAGS) -DKAZBEK_SRU_LANES=$* --top-module $(BENCH_TOP) --Mdir $(@D) -o bench \
	    -j $(TESTS_THREADS) --output-groups $(TESTS_THREADS) --output-split-cfuncs 1000 $(LANES_OPT) \
	    $(TESTS_BUILD)/models/own_cells.v $(MACRO_MODEL) $(LANES_DESIGN) $(BENCH_FILES) \
	    > $(LANES_BUILD)/lanes$*/build.log 2>&1 || { tail -20 $(LANES_BUILD)/lanes$*/build.log; exit 1; }

define lanes_runs
$(LANES_BUILD)/lanes$(1)/run%.log: $(LANES_BUILD)/lanes$(1)/obj/bench tests/lanes/run_bench.tcl design.json tests-always
	@tclsh tests/lanes/run_bench.tcl $$< $$@.part $(1) $$* && mv $$@.part $$@
endef

$(foreach width,$(LANES_WIDTHS),$(eval $(call lanes_runs,$(width))))

test-lanes: $(foreach width,$(LANES_WIDTHS),$(foreach index,$(LANES_INDICES),$(LANES_BUILD)/lanes$(width)/run$(index).log))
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
RANDOM_BENCH ?= tb/kazbek_sru_tb.sv
RANDOM_TESTS := resets ctlreset
RANDOM_SEEDS := 1 2 3 4 5 6 7 8
RANDOM_FILES := $(TESTS_BUILD)/models/own_cells.v $(MACRO_MODEL) $(DESIGN_FILES) \
                $(patsubst tb/kazbek_sru_tb.sv,$(RANDOM_BENCH),$(BENCH_FILES)) tests/random_start/reset_probe.sv

$(RANDOM_BUILD)/files.f: $(RANDOM_FILES) tests-always
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RANDOM_FILES)) > $@

$(RANDOM_BUILD)/%.log: $(RANDOM_BUILD)/files.f tests/random_start/run_random.tcl design.json tests-always
	@tclsh tests/random_start/run_random.tcl "$(RANDOM_SIM)" $< $@.part $* && mv $@.part $@

test-random-start: $(foreach test,$(RANDOM_TESTS),$(foreach seed,$(RANDOM_SEEDS),$(RANDOM_BUILD)/$(test)-$(seed).log))
	@echo "test-random-start: $(words $^) runs passed from random start states"
