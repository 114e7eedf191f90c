# The project's own checks of tumbes_txs, included by the root Makefile after the layout stages

include tools/checks.mk

CHECK_THREADS ?= 3
CHECKS_DIR ?= $(BUILD)/checks
FINAL_NETLIST ?= $(FINAL_DIR)/tumbes_txs.v
FINAL_DEF ?= $(FINAL_DIR)/tumbes_txs.def
FINAL_SPEF ?= $(FINAL_DIR)/tumbes_txs.spef
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SIGNOFF_OUT ?= $(BUILD)/signoff/tumbes_txs
MACRO_MODELS := $(wildcard rtl/models/*.sv)
CELL_MODELS := $(CHECKS_DIR)/cells.v

.PHONY: checks checks-selftest scan-sim scan-sim-selftest reset-x reset-x-rtl reset-x-netlist reset-x-selftest \
	equiv correlation correlation-capacitance correlation-wns correlation-endpoints correlation-selftest \
	margins targets targets-selftest fit-layer-rc bench-assert bench-assert-selftest

checks: scan-sim reset-x equiv correlation targets
checks-selftest: scan-sim-selftest reset-x-selftest correlation-selftest targets-selftest

# Kit cell models for every Vt, for the RTL's clock gates and for netlists
$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --out $@

# Scan shift through every chain of the final netlist, both clocks at 10 ns
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --platform $(PLATFORM_DIR) \
	--models $(MACRO_MODELS) --simulator "$(SIM_RUN) scan_shift_tb $(SIM_FILE_LIST)"

scan-sim: $(LAYOUT_DIR)/final.odb $(SCAN_CHAINS)
	$(SCAN_SIM) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan

# Two neighbours of chain 0 change places in a copy of the list, and the snapshots must see it.
scan-sim-selftest: $(LAYOUT_DIR)/final.odb $(SCAN_CHAINS)
	mkdir -p $(CHECKS_DIR)/scan_selftest
	awk '$$1 == 0 && $$2 == 100 { held = $$3; next } \
	     $$1 == 0 && $$2 == 101 { print 0, 100, $$3; print 0, 101, held; next } { print }' \
	    $(SCAN_CHAINS) > $(CHECKS_DIR)/scan_selftest/chains.txt
	$(SCAN_SIM) --chains $(CHECKS_DIR)/scan_selftest/chains.txt --out $(CHECKS_DIR)/scan_selftest \
	    > $(CHECKS_DIR)/scan_selftest/result.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/scan_selftest/result.txt; \
	test $$status -ne 0 || { echo "scan-sim-selftest: the swapped list passed"; exit 1; }; \
	grep -q "^SCAN FAIL chain 0 position 10[01] " $(CHECKS_DIR)/scan_selftest/result.txt || \
	    { echo "scan-sim-selftest: the swap was not reported"; exit 1; }; \
	echo "scan-sim-selftest: the swapped list failed, as it must"

# Four-state reset at the minimum lengths, on the RTL and on the final netlist
RESET_X = $(PYTHON) scripts/reset_x.py
RESET_X_RTL = $(CELL_MODELS) $(RTL_FILES) $(MACRO_MODELS) tests/reset_x_tb.sv

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl: $(CELL_MODELS)
	$(RESET_X) --simulator "$(SIM_RUN) reset_x_tb" --log $(CHECKS_DIR)/reset_x/rtl.log $(RESET_X_RTL)

reset-x-netlist: $(LAYOUT_DIR)/final.odb
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --out $(CHECKS_DIR)/reset_x/cells.v \
	    --netlist $(FINAL_NETLIST) --netlist-out $(CHECKS_DIR)/reset_x/netlist.v
	$(RESET_X) --simulator "$(SIM_RUN) reset_x_tb" --log $(CHECKS_DIR)/reset_x/netlist.log \
	    $(CHECKS_DIR)/reset_x/cells.v $(MACRO_MODELS) $(CHECKS_DIR)/reset_x/netlist.v tests/reset_x_tb.sv

# The bench skips each reset in turn, and must report what that leaves
reset-x-selftest: $(CELL_MODELS)
	$(RESET_X) --simulator "$(SIM_RUN) reset_x_tb $(SIM_DEFINE) RESET_X_SKIP_SCHED" \
	    --log $(CHECKS_DIR)/reset_x/skip_sched.log --expect-fail "scheduler reset" --expect-fail unknown $(RESET_X_RTL)
	$(RESET_X) --simulator "$(SIM_RUN) reset_x_tb $(SIM_DEFINE) RESET_X_SKIP_FAB" \
	    --log $(CHECKS_DIR)/reset_x/skip_fab.log --expect-fail "pass-through reset" $(RESET_X_RTL)

# Equivalence of the final netlist with the RTL, scan held off and the scan outputs left out of both
EQUIV_DIR ?= $(CHECKS_DIR)/equiv

equiv: $(LAYOUT_DIR)/final.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(PYTHON) scripts/cell_models.py --netlist $(FINAL_NETLIST) --netlist-out $(EQUIV_DIR)/in/net.v --drop-output scan_out
	$(EQUIV_CMD)

# Correlation of the flow's estimates with sign-off. Until a whole sign-off run has extracted the final
# layout, the reference capacitance comes from an extraction of the final DEF of our own.
CORRELATION_DIR ?= $(CHECKS_DIR)/correlation
# The slow corner's extraction, which the slow-corner estimates are compared with
CORRELATION_REFERENCE ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef) $(CORRELATION_DIR)/extracted.spef)
CORRELATION = $(PYTHON) scripts/correlation.py

correlation: correlation-capacitance correlation-wns correlation-endpoints

$(CORRELATION_DIR)/global_route_slow.spef: $(LAYOUT_DIR)/final.odb flow/correlation.tcl
	mkdir -p $(CORRELATION_DIR)
	$(ROUTE_ENV) FINAL_SPEF=$(FINAL_SPEF) CORRELATION_DIR=$(CORRELATION_DIR) \
	    $(PNR_RUN) -log $(CORRELATION_DIR)/correlation.log flow/correlation.tcl || { rm -f $@; exit 1; }

$(CORRELATION_DIR)/extracted.spef: $(LAYOUT_DIR)/final.odb flow/extract.tcl
	mkdir -p $(CORRELATION_DIR)
	TECH_DIR=$(TECH_DIR) DEF_FILE=$(FINAL_DEF) SPEF_FILE=$@ \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/extract.tcl > $(CORRELATION_DIR)/extract.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/extract.log; rm -f $@; exit 1; }

correlation-capacitance: $(CORRELATION_DIR)/global_route_slow.spef $(CORRELATION_REFERENCE)
	$(CORRELATION) capacitance --estimate $< --reference $(CORRELATION_REFERENCE) \
	    --lengths $(CORRELATION_DIR)/net_lengths.txt --report $(CORRELATION_DIR)/capacitance.txt

# The final stage times the routed database that sign-off reads, so its report is the one compared.
CORRELATION_STAGE ?= final

correlation-wns: $(LAYOUT_DIR)/final.odb
	$(CORRELATION) wns --stage-report $(LAYOUT_DIR)/$(CORRELATION_STAGE)_timing.rpt --signoff $(SIGNOFF_OUT)/timing \
	    --report $(CORRELATION_DIR)/wns.txt

correlation-endpoints: $(CORRELATION_DIR)/global_route_slow.spef
	$(CORRELATION) endpoints --stage-endpoints $(CORRELATION_DIR) --signoff $(SIGNOFF_OUT)/timing \
	    --report $(CORRELATION_DIR)/endpoints.txt

# RTL assertions in every bench run; the self-test breaks the scheduler FIFO's head register
ASSERT_DIR ?= $(CHECKS_DIR)/assert

bench-assert: $(CELL_MODELS)
	$(BENCH_ASSERT) --out $(ASSERT_DIR)

bench-assert-selftest: $(CELL_MODELS)
	$(BENCH_ASSERT) --only credit --replace tests/cases/assert_bad/txs_sched_fifo.sv --out $(CHECKS_DIR)/assert_selftest \
	    > $(CHECKS_DIR)/assert_selftest.txt 2>&1; status=$$?; cat $(CHECKS_DIR)/assert_selftest.txt; \
	test $$status -eq 1 && grep -q "assertion failures" $(CHECKS_DIR)/assert_selftest.txt \
	    || { echo "bench-assert-selftest: the broken FIFO passed"; exit 1; }; \
	echo "bench-assert-selftest: the broken FIFO failed, as it must"

# Layer RC from this block's extraction: global-route lengths by layer on the final layout against the
# sign-off extraction of the same layout. The table it writes replaces flow/layer_rc.csv by hand, with the
# run named, because every stage from synthesis on reads it.
FIT_DIR ?= $(CHECKS_DIR)/layer_rc_fit
FIT_REFERENCE ?= $(SIGNOFF_OUT)/parasitics/SS.spef

fit-layer-rc: $(LAYOUT_DIR)/final.odb flow/gr_layer_lengths.tcl scripts/fit_layer_rc.py
	test -f $(FIT_REFERENCE) || { echo "fit-layer-rc: no sign-off extraction at $(FIT_REFERENCE)"; exit 1; }
	mkdir -p $(FIT_DIR)
	$(ROUTE_ENV) FIT_DIR=$(FIT_DIR) $(PNR_RUN) -log $(FIT_DIR)/gr_layer_lengths.log flow/gr_layer_lengths.tcl
	$(PYTHON) scripts/fit_layer_rc.py --def $(FINAL_DEF) --spef $(FIT_REFERENCE) --gr-lengths $(FIT_DIR) \
	    --source "$(FIT_SOURCE)" --out $(FIT_DIR)/layer_rc.csv

# Each comparison must fail on the made-up files in tests/cases/correlation_bad, and a listed share of nets
# must not excuse the total
CORRELATION_BAD := tests/cases/correlation_bad

correlation-selftest:
	mkdir -p $(CHECKS_DIR)/correlation_selftest
	for check in "capacitance --estimate $(CORRELATION_BAD)/estimate.spef --reference $(CORRELATION_BAD)/extracted.spef \
	        --lengths $(CORRELATION_BAD)/lengths.txt" \
	    "wns --stage-report $(CORRELATION_BAD)/stage_timing.rpt --signoff $(CORRELATION_BAD)/signoff --scenes slow" \
	    "endpoints --stage-endpoints $(CORRELATION_BAD) --signoff $(CORRELATION_BAD)/signoff --scenes slow"; do \
	    name=$${check%% *}; \
	    PENDING_FILE=/dev/null $(CORRELATION) $$check > $(CHECKS_DIR)/correlation_selftest/$$name.txt; status=$$?; \
	    cat $(CHECKS_DIR)/correlation_selftest/$$name.txt; \
	    test $$status -eq 1 && grep -q "^FAIL correlation_$$name" $(CHECKS_DIR)/correlation_selftest/$$name.txt \
	        && ! grep -q "cannot run" $(CHECKS_DIR)/correlation_selftest/$$name.txt \
	        || { echo "correlation-selftest: $$name did not fail on its bad case"; exit 1; }; \
	done
	PENDING_FILE=$(CORRELATION_BAD)/pending_nets_only $(CORRELATION) capacitance --estimate $(CORRELATION_BAD)/estimate.spef \
	    --reference $(CORRELATION_BAD)/extracted.spef --lengths $(CORRELATION_BAD)/lengths.txt \
	    > $(CHECKS_DIR)/correlation_selftest/listed.txt; status=$$?; \
	test $$status -eq 1 && grep -q "^OPEN correlation_capacitance_nets" $(CHECKS_DIR)/correlation_selftest/listed.txt \
	    && grep -q "^FAIL correlation_capacitance_total" $(CHECKS_DIR)/correlation_selftest/listed.txt \
	    || { echo "correlation-selftest: a row for the share of nets excused the total"; exit 1; }
	@echo "correlation-selftest: each comparison failed on its bad case, as it must"

# Margin table of the layout stages, written into runs/
MARGIN_RUN ?= $(notdir $(LAYOUT_DIR))

margins:
	$(PYTHON) scripts/margin_table.py --layout-dir $(LAYOUT_DIR) --run $(MARGIN_RUN) --out runs/margins.rst

# Targets that sign-off does not judge, on the final layout at both corners
TARGETS_DIR ?= $(CHECKS_DIR)/targets
UTILIZATION_BAND = $(shell sed -n 's/^set utilization_band {\(.*\)}/\1/p' flow/settings.tcl)

$(TARGETS_DIR)/cells.txt: $(LAYOUT_DIR)/final.odb flow/targets.tcl
	mkdir -p $(TARGETS_DIR)
	$(ROUTE_ENV) FINAL_SPEF=$(FINAL_SPEF) TARGETS_DIR=$(TARGETS_DIR) \
	    $(PNR_RUN) -log $(TARGETS_DIR)/targets.log flow/targets.tcl || { rm -f $@; exit 1; }

# The clock bars are those that sign-off's clock audit applies on this kit, measured here in minutes on
# every layout, where a whole run's audit takes about two hours.
TARGETS = $(PYTHON) scripts/targets.py --utilization-band $(UTILIZATION_BAND) --max-slvt-pct $(TECH_SLVT_MAX_PCT) \
	--max-cells 110000 --max-clock-slew 60 --port-register-share 0.05 --port-register-floor 30

targets: $(TARGETS_DIR)/cells.txt
	$(TARGETS) --dir $(TARGETS_DIR) --out $(BUILD)/targets.txt

# The made-up layout in tests/cases/targets_bad misses every bar: utilization, SLVT share, an x2 clock buffer, a
# slow clock pin, a port register far from its clock's mean arrival, and 1,020 cells held to 1,000. Each miss is excused only by the row of
# its own figure, so a list that names the cell count alone must leave the others failing.
TARGETS_BAD := tests/cases/targets_bad
TARGETS_KEYS := targets_utilization targets_slvt targets_cells targets_clock_buffers targets_clock_slew \
	targets_port_registers

targets-selftest:
	mkdir -p $(CHECKS_DIR)
	PENDING_FILE=/dev/null $(TARGETS) --max-cells 1000 --dir $(TARGETS_BAD) --out $(CHECKS_DIR)/targets_selftest.txt; status=$$?; \
	test $$status -eq 1 || { echo "targets-selftest: exit $$status on the bad layout with no listed miss"; exit 1; }; \
	for key in $(TARGETS_KEYS); do \
	    grep -q "^MISSED $$key: " $(CHECKS_DIR)/targets_selftest.txt || { echo "targets-selftest: $$key not missed"; exit 1; }; \
	done
	PENDING_FILE=$(TARGETS_BAD)/pending_cells_only $(TARGETS) --max-cells 1000 --dir $(TARGETS_BAD) \
	    --out $(CHECKS_DIR)/targets_selftest_listed.txt > $(CHECKS_DIR)/targets_selftest_listed.log; status=$$?; \
	test $$status -eq 1 && grep -q "^OPEN targets_cells: " $(CHECKS_DIR)/targets_selftest_listed.log \
	    && grep -q "^FAIL targets_clock_slew: " $(CHECKS_DIR)/targets_selftest_listed.log \
	    || { echo "targets-selftest: a row for the cell count excused another figure"; exit 1; }
	@echo "targets-selftest: the bad layout failed on each figure, as it must"
