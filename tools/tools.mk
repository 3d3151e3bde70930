# ==============================================================================
# tools.mk  Tool commands and the synthesis and equivalence rules
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
# PNR runs one Tcl script without an init file and exits at its end.
PNR_FLAGS := -no_init -no_splash -exit
PNR       := laypnr $(PNR_FLAGS)
SIM       := poppy
SYNTH     := gatesyn
EQUIV     := eqcheck

# ------------------------------------------------------------------------------
# Design description
# ------------------------------------------------------------------------------
DESIGN_JSON    := $(LEVEL_DESIGN)
DESIGN_TOP     := $(shell tclsh tools/design.tcl $(DESIGN_JSON) top)
DESIGN_FILES   := $(shell tclsh tools/design.tcl $(DESIGN_JSON) files)
DESIGN_INCLUDE := $(shell tclsh tools/design.tcl $(DESIGN_JSON) inc)
DESIGN_HEADERS := $(wildcard $(addsuffix /*.svh,$(DESIGN_INCLUDE)))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# SYNTH_PARAMETERS overrides top parameters for a trial (LANES=7); the
# committed netlist uses the RTL's defaults.
SYNTH_DIR        := $(LEVEL_BUILD)/synth
SYNTH_NETLIST    := $(SYNTH_DIR)/$(DESIGN_TOP).v
SYNTH_SDC        := constraints/kazbek_sru.func.sdc
SYNTH_THREADS    := 8
SYNTH_PARAMETERS ?=
SYNTH_SCRIPTS    := tools/synth.tcl tools/libraries.tcl tools/design.tcl

# Synthesis into folder $(1) of the RTL files $(3) with include folders $(2).
# A patched source copy is synthesized by the same command.
synthesize = $(SYNTH) tools/synth.tcl top=$(DESIGN_TOP) sdc=$(SYNTH_SDC) out=$(1) threads=$(SYNTH_THREADS) \
                 "parameters=$(SYNTH_PARAMETERS)" "include=$(2)" $(3) 2>&1 | tee $(1)/synth.log

$(SYNTH_NETLIST): $(DESIGN_JSON) $(DESIGN_FILES) $(DESIGN_HEADERS) $(SYNTH_SDC) $(SYNTH_SCRIPTS)
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(DESIGN_INCLUDE),$(DESIGN_FILES))

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# Proves EQUIV_NETLIST equal to the RTL, guided by the synthesis stages. Any
# outcome but a proof fails the target.
EQUIV_NETLIST ?= $(LEVEL_BUILD)/flow/2_place.v
EQUIV_THREADS := 4
EQUIV_WALL_S  := 3600

# Proof that netlist $(1) equals the RTL files $(4) with include folders $(3),
# guided by the stages of synthesis folder $(2) and run in its equiv folder.
# File $(5), when given, renames registers built from spare flops.
prove_equal = tclsh tools/equiv.tcl top=$(DESIGN_TOP) netlist=$(1) stages=$(2)/stages out=$(2)/equiv \
                  threads=$(EQUIV_THREADS) wall=$(EQUIV_WALL_S) "parameters=$(SYNTH_PARAMETERS)" \
                  "include=$(3)" $(if $(5),renames=$(5)) $(4)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/equiv.tcl tools/remove_ports.tcl
	$(call prove_equal,$(EQUIV_NETLIST),$(SYNTH_DIR),$(DESIGN_INCLUDE),$(DESIGN_FILES))

# ------------------------------------------------------------------------------
# Synthesis of a change cone from the spare islands' gate kinds
# ------------------------------------------------------------------------------
# The islands of base revision 2 hold LVT gates and the RVT BUFx2.
SPARE_KINDS := INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
               NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L

# $(1) is the output folder, $(2) the cone's RTL
define cone_synthesis
$(1)/change_cone.v: $(2) tools/cone_synth.tcl tools/libraries.tcl
	@mkdir -p $$(@D)
	$(SYNTH) tools/cone_synth.tcl top=change_cone out=$$(@D) "cells=$(SPARE_KINDS)" $(2) 2>&1 | tee $$(@D)/synth.log
	cat $$(@D)/cells.txt
endef
