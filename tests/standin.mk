# ==============================================================================
# standin.mk  RTL and model copies at base revision 2
# ==============================================================================

# The locked testbench holds the reference model to the REVISION of release
# 2.0 (0x53520201) and stops at cycle 0 on any other. The copies written here
# read base revision 2 in the control block and the model and are otherwise
# the main line's sources. The script fails unless exactly those two lines
# differ from their sources.
STANDIN_PYTHON  ?= python3
STANDIN_SOURCE  ?= design.json
STANDIN_MODEL   ?= model/sru_model.sv
STANDIN_CHANGED ?= rtl/sru_control.sv $(STANDIN_MODEL)
STANDIN_BUILD   ?= build/standin
STANDIN_DESIGN  := $(STANDIN_BUILD)/design.json
STANDIN_FILES   := $(shell $(STANDIN_PYTHON) -c \
                       'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(STANDIN_SOURCE))

.PHONY: standin

standin: $(STANDIN_DESIGN)

$(STANDIN_DESIGN): $(STANDIN_SOURCE) $(STANDIN_FILES) $(STANDIN_MODEL) tests/standin/standin.py tests/standin.mk
	$(STANDIN_PYTHON) tests/standin/standin.py --design $(STANDIN_SOURCE) --model $(STANDIN_MODEL) \
	    --changed $(STANDIN_CHANGED) --out $(STANDIN_BUILD)
