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
.PHONY: all tech synth bench early early-final model rate-counters test check-scripts route-gate route-gate-selftest ir handoff signoff FORCE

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

# A setup miss must fail the gate even while a hold miss of the same report is listed
route-gate-selftest:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/route_gate.py tests/cases/route_bad/route_timing.rpt tests/cases/route_bad/route_drc.rpt \
	    > $(BUILD)/route_gate_selftest.txt; status=$$?; cat $(BUILD)/route_gate_selftest.txt; \
	test $$status -eq 1 && grep -q "^FAIL slow: setup" $(BUILD)/route_gate_selftest.txt \
	    || { echo "route-gate-selftest: the setup miss passed"; exit 1; }
	@echo "route-gate-selftest: the setup miss failed, as it must"

# checks
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff_bench -j $(THREADS)

EARLY_DESIGN ?= $(SYNTH_DIR)/tumbes_txs.v

early: $(EARLY_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN) --out $(BUILD)/signoff_early -j $(THREADS)

# The early run traces each input bus as one, so it judges sdc, constrained and exceptions on the final
# layout in minutes, where a whole run's audit takes about two hours.
early-final: $(FINAL_DIR)/tumbes_txs.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FINAL_DIR)/tumbes_txs.def --out $(BUILD)/signoff_early_final -j $(THREADS)

model:
	$(MAKE) -C model

# Where the scheduler's cycles go in the workload and calendar runs, over eight bench seeds
rate-counters:
	$(PYTHON) scripts/rate_counters.py --out $(BUILD)/rate_counters --threads $(THREADS)

# The project's own checks must fail on a bad input: an SLVT share over the cap, with no listed miss and with
# a list that names only the cell count, and a layer RC row that names no layer of the kit.
check-scripts:
	mkdir -p $(BUILD)/check_scripts
	PENDING_FILE=/dev/null $(PYTHON) scripts/cell_count.py tests/cases/slvt_over_cap.v > $(BUILD)/check_scripts/slvt.txt; \
	    test $$? -eq 1 && grep -q "^MISSED synth_slvt: SLVT share 50.0% is over 28%" $(BUILD)/check_scripts/slvt.txt \
	    || { cat $(BUILD)/check_scripts/slvt.txt; echo "check-scripts: the SLVT share over the cap passed"; exit 1; }
	PENDING_FILE=tests/cases/pending_cell_count_only $(PYTHON) scripts/cell_count.py tests/cases/slvt_over_cap.v \
	    > $(BUILD)/check_scripts/slvt_listed.txt; \
	    test $$? -eq 1 && grep -q "^FAIL synth_slvt: " $(BUILD)/check_scripts/slvt_listed.txt \
	    || { cat $(BUILD)/check_scripts/slvt_listed.txt; echo "check-scripts: a row for the cell count excused the SLVT share"; exit 1; }
	$(PYTHON) scripts/techsetup.py --platform $(PLATFORM_DIR) --layer-rc tests/cases/layer_rc_unknown_layer.csv \
	    --out $(BUILD)/check_scripts/tech 2>&1 | grep -q "names no routing layer"
	@echo "check-scripts: each check failed on its bad input, as it must"

test:
	THREADS=$(THREADS) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CI_STAGES="$(CI_STAGES)" bash scripts/run_tests.sh

# Static IR drop of the final layout at the typical corner, fed at the bumps on M9
IR_DIR ?= $(BUILD)/ir

ir: $(IR_DIR)/ir.rpt

$(IR_DIR)/ir.rpt: $(LAYOUT_DIR)/final.odb flow/ir.tcl flow/settings.tcl
	mkdir -p $(IR_DIR)
	$(LAYOUT_ENV) FINAL_DIR=$(FINAL_DIR) IR_DIR=$(IR_DIR) $(PNR_RUN) -log $(IR_DIR)/ir.log flow/ir.tcl \
	    > /dev/null || { tail -20 $(IR_DIR)/ir.log; exit 1; }
	grep -E "^(Net|Total power|Supply voltage|Worstcase|Average|Percentage drop) " $(IR_DIR)/ir.log > $@.new
	test $$(grep -c "^Percentage drop" $@.new) -eq 2 || { echo "ir: no drop figure for both nets"; exit 1; }
	mv $@.new $@
	cat $@

# Hand-off views from the final database. Each corner's Liberty is written in a session of its own,
# from the functional constraints without set_driving_cell.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SDC_DIR := $(HANDOFF_DIR)/constraints
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/tumbes_txs,.gds .lef .v .spef _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
HANDOFF_ENV = $(ROUTE_ENV) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_SDC_DIR)/tumbes_txs_func.sdc: $(FUNC_SDC) constraints/tumbes_txs_common.tcl
	mkdir -p $(@D)
	for file in $^; do grep -v '^ *set_driving_cell' $$file > $(@D)/$$(basename $$file); done
	! grep -q set_driving_cell $(@D)/*

$(HANDOFF_DIR)/tumbes_txs_%.lib: $(LAYOUT_DIR)/final.odb $(FINAL_SPEF) $(HANDOFF_SDC_DIR)/tumbes_txs_func.sdc flow/handoff.tcl
	$(HANDOFF_ENV) HANDOFF_VIEW=$* $(PNR_RUN) -log $(HANDOFF_DIR)/$*.log flow/handoff.tcl || { rm -f $@; exit 1; }
	test -s $@

$(HANDOFF_DIR)/tumbes_txs.lef: $(LAYOUT_DIR)/final.odb $(FINAL_SPEF) $(SDC_FILES) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_VIEW=lef $(PNR_RUN) -log $(HANDOFF_DIR)/lef.log flow/handoff.tcl || { rm -f $@; exit 1; }
	test -s $@

$(HANDOFF_DIR)/tumbes_txs.v $(HANDOFF_DIR)/tumbes_txs_func.sdc $(HANDOFF_DIR)/tumbes_txs_shift.sdc: $(HANDOFF_DIR)/tumbes_txs.lef
	test -s $@

$(HANDOFF_DIR)/tumbes_txs.gds: $(FINAL_DIR)/tumbes_txs.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(FINAL_SPEF): $(LAYOUT_DIR)/final.odb

$(HANDOFF_DIR)/tumbes_txs.spef: $(FINAL_SPEF)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Sign-off: the committed HEAD is cloned beside this checkout, rebuilt to GDS with the ECO, and judged by
# the sign-off command and the project's own checks. Every step runs, and any miss fails the target,
# listed ones too. It takes hours and is never part of CI.
SIGNOFF_CHECKOUT ?= $(abspath $(CURDIR)/..)/$(notdir $(CURDIR))-signoff

signoff:
	$(if $(CI),$(error make signoff does not run in CI))
	bash scripts/signoff.sh $(CURDIR) $(SIGNOFF_CHECKOUT) $(THREADS) $(SIGNOFF_CONFIG)
