# Clock tree, routing, ECO, final, GDS and picture stages of tumbes_txs, included by the root Makefile
# after flow/layout.mk. Each stage reads the .odb of the one before it and reruns only when the
# content of its inputs or its command changes.

FINAL_DIR ?= $(BUILD)/final
SHIFT_SDC ?= constraints/tumbes_txs_shift.sdc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

ROUTE_ENV = $(LAYOUT_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC) FINAL_DIR=$(FINAL_DIR)
ROUTE_COMMON = $(LAYOUT_COMMON) $(SHIFT_SDC) flow/modes.tcl flow/report.tcl flow/slvt_cap.tcl

.PHONY: cts route eco eco2 eco3 final gds picture

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
eco2: $(LAYOUT_DIR)/eco2.odb
eco3: $(LAYOUT_DIR)/eco3.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(FINAL_DIR)/tumbes_txs.gds
picture: $(FINAL_DIR)/tumbes_txs.png

# clock trees and repair on them
CTS_CMD = $(ROUTE_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/cts.log flow/cts.tcl

$(LAYOUT_DIR)/cts.hash: $(LAYOUT_DIR)/place.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/place.odb $(ROUTE_COMMON) flow/cts.tcl flow/scan_stitch.tcl flow/port_buffers.tcl,$(CTS_CMD))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.hash
	$(CTS_CMD) || { rm -f $<; exit 1; }

# global and detailed route
ROUTE_CMD = $(ROUTE_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/route.log flow/route.tcl

$(LAYOUT_DIR)/route.hash: $(LAYOUT_DIR)/cts.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/cts.odb $(ROUTE_COMMON) flow/route.tcl,$(ROUTE_CMD))

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.hash
	$(ROUTE_CMD) || { rm -f $<; exit 1; }

# timing ECO on the routed database
ECO_CMD = $(ROUTE_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/eco.log flow/eco.tcl

$(LAYOUT_DIR)/eco.hash: $(LAYOUT_DIR)/route.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef $(ROUTE_COMMON) flow/eco.tcl,$(ECO_CMD))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.hash
	$(ECO_CMD) || { rm -f $<; exit 1; }

# second round, for the nets that the first round's incremental route lengthened
ECO2_CMD = $(ROUTE_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/eco2.log flow/eco2.tcl

$(LAYOUT_DIR)/eco2.hash: $(LAYOUT_DIR)/eco.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/eco.spef $(ROUTE_COMMON) flow/eco.tcl flow/eco2.tcl,$(ECO2_CMD))

$(LAYOUT_DIR)/eco2.odb: $(LAYOUT_DIR)/eco2.hash
	$(ECO2_CMD) || { rm -f $<; exit 1; }

# third round, which also gives the far registers of slow leaf nets a clock buffer of their own
ECO3_CMD = $(ROUTE_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/eco3.log flow/eco3.tcl

$(LAYOUT_DIR)/eco3.hash: $(LAYOUT_DIR)/eco2.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/eco2.odb $(LAYOUT_DIR)/eco2.spef $(ROUTE_COMMON) flow/eco.tcl flow/eco3.tcl,$(ECO3_CMD))

$(LAYOUT_DIR)/eco3.odb: $(LAYOUT_DIR)/eco3.hash
	$(ECO3_CMD) || { rm -f $<; exit 1; }

# fill and the hand-off database, netlist and parasitics
FINAL_CMD = $(ROUTE_ENV) $(PNR_RUN) -log $(LAYOUT_DIR)/final.log flow/final.tcl

$(LAYOUT_DIR)/final.hash: $(LAYOUT_DIR)/eco3.odb FORCE
	$(call stamp,$(LAYOUT_DIR)/eco3.odb $(ROUTE_COMMON) flow/final.tcl,$(FINAL_CMD))

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.hash
	$(FINAL_CMD) || { rm -f $<; exit 1; }

$(FINAL_DIR)/tumbes_txs.def: $(LAYOUT_DIR)/final.odb

# GDS from the final DEF and the kit's cell layouts. The SRAMs have no layout in the kit.
GDS_CMD = $(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FINAL_DIR)/tumbes_txs.def \
	--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(TECH_LEF_TECH) --lef $(TECH_LEF_CELLS) $(TECH_LEF_MACROS) \
	--gds $(TECH_GDS_CELLS) --allow-empty 'fakeram.*' --out $(FINAL_DIR)/tumbes_txs.gds

$(LAYOUT_DIR)/gds.hash: $(FINAL_DIR)/tumbes_txs.def FORCE
	$(call stamp,$(FINAL_DIR)/tumbes_txs.def scripts/gds_merge.py $(PLATFORM_DIR)/KLayout/asap7.lyt,$(GDS_CMD))

$(FINAL_DIR)/tumbes_txs.gds: $(LAYOUT_DIR)/gds.hash
	$(GDS_CMD) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; rm -f $<; exit 1; }

# picture of the final layout for the README
PICTURE_CMD = QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) DEF_FILE=$(FINAL_DIR)/tumbes_txs.def \
	PNG_FILE=$(FINAL_DIR)/tumbes_txs.png $(OPENROAD) -threads $(THREADS) -exit -no_init scripts/layout_picture.tcl

$(LAYOUT_DIR)/picture.hash: $(FINAL_DIR)/tumbes_txs.def FORCE
	$(call stamp,$(FINAL_DIR)/tumbes_txs.def scripts/layout_picture.tcl,$(PICTURE_CMD))

$(FINAL_DIR)/tumbes_txs.png: $(LAYOUT_DIR)/picture.hash
	$(PICTURE_CMD) > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/picture.log; rm -f $<; exit 1; }
