# Synthesis, place and route, simulation and equivalence tools, and how the Makefile calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_CMD = $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
    $(TECH_DIR)/tech.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_EFFORT) $(FUNC_SDC) $(RTL_FILES)

# place and route: the layout stages run their scripts as $(PNR_RUN) SCRIPT
PNR_RUN = $(PNR) -exit -threads $(THREADS)
