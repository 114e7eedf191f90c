# Tumbes-TXS build: technology setup, synthesis, layout stages and checks

THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff

BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SIGNOFF_CONFIG := signoff/tumbes_txs.toml
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/tumbes_txs_func.sdc
SHIFT_SDC := constraints/tumbes_txs_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/tumbes_txs_common.tcl

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all tech synth bench early model test check-scripts route-gate FORCE

all: synth

# Each stage has a hash of its inputs' content and of its command in build/STAGE.hash. The file is
# rewritten only when that hash changes, so a stage reruns on new content and never on a new date.
# Usage in a recipe: $(call stamp,INPUT FILES,COMMAND TEXT)
define stamp
	$(shell mkdir -p $(@D))$(file >$@.cmd,$(2))
	@md5sum $(1) $@.cmd | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# technology setup
TECH_CMD = $(PYTHON) scripts/techsetup.py --platform $(PLATFORM_DIR) --layer-rc flow/layer_rc.csv --out $(TECH_DIR)

$(BUILD)/tech.hash: FORCE
	$(call stamp,scripts/techsetup.py flow/layer_rc.csv $(PLATFORM_DIR)/config.mk,$(TECH_CMD))

# A failed stage drops its hash, so that the next make runs it again.
$(TECH_DIR)/tech.mk: $(BUILD)/tech.hash
	$(TECH_CMD) || { rm -f $<; exit 1; }

tech: $(TECH_DIR)/tech.mk

-include $(TECH_DIR)/tech.mk

# synthesis
$(BUILD)/synth.hash: $(TECH_DIR)/tech.mk FORCE
	$(call stamp,design.json $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(TECH_DIR)/tech.tcl $(TECH_DIR)/layer_rc.tcl,$(SYNTH_VERSION) $(SYNTH_CMD))

$(SYNTH_DIR)/tumbes_txs.v: $(BUILD)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $<; exit 1; }
	@grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true
	@echo "$$(grep -c '^Warning' $(SYNTH_DIR)/synth.log) warnings in $(SYNTH_DIR)/synth.log"

# The count fails above the SLVT cap and the cells that one sign-off run fits, and leaves the netlist.
synth: $(SYNTH_DIR)/tumbes_txs.v
	$(PYTHON) scripts/cell_count.py $< --liberty $(TECH_LIB_SS) $(TECH_LIB_MACROS) --max-slvt-pct $(TECH_SLVT_MAX_PCT) \
	    --report $(SYNTH_DIR)/cell_count.txt --json $(SYNTH_DIR)/cell_count.json

# Layout stages (floorplan, place, cts, route, final, gds) come from flow/layout.mk.
LAYOUT_STAGES := floorplan place cts route final gds
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/route.mk
include flow/checks.mk
else
.PHONY: $(LAYOUT_STAGES)
$(LAYOUT_STAGES):
	@echo "flow/layout.mk is not in this checkout, so there is no $@ stage yet"
	@exit 1
endif

# CI runs the layout stages that have their script in flow/, in order.
CI_STAGES = $(foreach stage,floorplan place cts route final,$(if $(wildcard flow/$(stage).tcl),$(stage)))

# The routed stage fails on negative slack or router DRC markers that signoff/pending does not list.
route-gate: $(LAYOUT_DIR)/route.odb
	$(PYTHON) scripts/route_gate.py $(LAYOUT_DIR)/route_timing.rpt $(LAYOUT_DIR)/route_drc.rpt

# checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff_bench -j $(THREADS)

EARLY_DESIGN ?= $(SYNTH_DIR)/tumbes_txs.v

early: $(EARLY_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN) --out $(BUILD)/signoff_early -j $(THREADS)

model:
	$(MAKE) -C model

# The project's own checks must fail on a bad input: an SLVT share over the cap and a layer RC
# row that names no layer of the kit.
check-scripts:
	$(PYTHON) scripts/cell_count.py tests/cases/slvt_over_cap.v | grep -q "^FAIL SLVT share 50.0% is over 28%"
	$(PYTHON) scripts/techsetup.py --platform $(PLATFORM_DIR) --layer-rc tests/cases/layer_rc_unknown_layer.csv \
	    --out $(BUILD)/check_scripts/tech 2>&1 | grep -q "names no routing layer"
	@echo "check-scripts: both checks failed on their bad inputs, as they must"

test:
	THREADS=$(THREADS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CI_STAGES="$(CI_STAGES)" bash scripts/run_tests.sh
