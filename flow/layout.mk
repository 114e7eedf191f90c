# Layout stages of tumbes_txs, included by the root Makefile

BUILD ?= build
LAYOUT_DIR ?= $(BUILD)/layout
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/tumbes_txs.v
TECH_DIR ?= $(BUILD)/tech
FUNC_SDC ?= constraints/tumbes_txs_func.sdc
THREADS ?= 4
PYTHON ?= python3

LAYOUT_ENV = NETLIST=$(SYNTH_NETLIST) TECH_DIR=$(TECH_DIR) SDC_FILE=$(FUNC_SDC) \
	LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS)
LAYOUT_COMMON = flow/settings.tcl flow/setup.tcl $(FUNC_SDC) $(wildcard constraints/*.tcl) \
	$(TECH_DIR)/tech.tcl
ifndef TECH_LEF_CELLS
-include $(TECH_DIR)/tech.mk
endif

.PHONY: floorplan place check-floorplan check-floorplan-selftest

floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/floorplan.odb: $(SYNTH_NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl \
		flow/pdn.tcl flow/pins.tcl
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, include tools/tools.mk))
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl \
		flow/pins.tcl flow/slvt_cap.tcl flow/port_buffers.tcl
	$(if $(PNR_RUN),,$(error PNR_RUN is not set, include tools/tools.mk))
	$(LAYOUT_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/place.log flow/place.tcl

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	$(addprefix --lef ,$(TECH_LEF_CELLS) $(TECH_LEF_MACROS))

check-floorplan: $(LAYOUT_DIR)/place.odb
	$(FLOORPLAN_CHECK) --def $(LAYOUT_DIR)/place.def --chains $(LAYOUT_DIR)/place_scan_chains.txt

# The bad case has a macro in R180 and a pin on the wrong edge, and each must be reported
check-floorplan-selftest:
	mkdir -p $(BUILD)
	$(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.txt \
		> $(BUILD)/check_floorplan_selftest.log 2>&1; status=$$?; \
	cat $(BUILD)/check_floorplan_selftest.log; \
	test $$status -eq 1 || { echo "selftest: expected exit 1, got $$status"; exit 1; }; \
	grep -q "orientation R180" $(BUILD)/check_floorplan_selftest.log || { echo "selftest: R180 not reported"; exit 1; }; \
	grep -q "pin pt_out\[3\] on the south edge" $(BUILD)/check_floorplan_selftest.log || { echo "selftest: pin edge not reported"; exit 1; }; \
	echo "selftest: check_floorplan failed on the bad case as expected"
