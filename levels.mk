# ==============================================================================
# levels.mk  The two products built from the main line, and the settings of each
# ==============================================================================

# LEVEL names the product that a make run builds and judges:
#   kazbek_sru_1250c  full depth, eight fakeram_256x64 banks (release 3.0), in build/
#   kazbek_sru_h      half depth, eight fakeram7_128x64 banks (release 4.0), in build/h/
# The bank master is one setting of each level. The flow, the synthesis
# libraries, the constraints' derate, the LEF and power lists, the bank model
# and the project's checks all take it from here or from the level's netlist.
LEVELS := kazbek_sru_1250c kazbek_sru_h
LEVEL  ?= kazbek_sru_1250c

ifeq ($(LEVEL),kazbek_sru_1250c)
LEVEL_TOP      := kazbek_sru
LEVEL_BUILD    := build
LEVEL_DESIGN   := design.json
LEVEL_SETTINGS :=
BANK_MASTER    := fakeram_256x64
else ifeq ($(LEVEL),kazbek_sru_h)
LEVEL_TOP      := kazbek_sru_h
LEVEL_BUILD    := build/h
LEVEL_DESIGN   := designs/kazbek_sru_h.json
LEVEL_SETTINGS := flow/kazbek_sru_h.tcl
BANK_MASTER    := fakeram7_128x64
else
$(error levels.mk: LEVEL is $(LEVEL), one of $(LEVELS) expected)
endif

BANK_MODEL     := sim/$(BANK_MASTER).sv
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_BUILD  := build/signoff/$(LEVEL)

export LEVEL LEVEL_TOP LEVEL_SETTINGS BANK_MASTER
