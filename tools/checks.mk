# Simulator and equivalence commands of the project's own checks in flow/checks.mk

# Four-state simulation, the kit's cells without their timing. The bench's top follows.
SIM_RUN = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --top
SIM_DEFINE = -D
SIM_FILE_LIST = -f

# Equivalence of the final netlist with the RTL, in two proofs chained through the synthesized netlist.
# Against the final netlist directly the prover found no register relation (exit 2), with or without the
# reset named. The layout keeps every register with its name and polarity, so the second step pairs them
# one to one. scan_en at 0 also holds the test enable of every clock gate. The prover refuses a path through a
# link and inputs in its working folder, so it runs in the real folder with the inputs in in/. Only
# exit 0 of both steps is a proof.
EQUIV_BUDGET_S ?= 600
comma := ,
EQUIV_LIBERTY = $(foreach library,$(TECH_LIB_SS) $(TECH_LIB_MACROS),'$(library)',)

# One step: $(call equiv_step,NAME,GOLDEN,CANDIDATE,REGISTERS,MODE,COARSE_CELLS)
define equiv_step
sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|,\]|]|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@STEP@|$(1)|" -e "s|@GOLDEN@|$(2)|" -e "s|@CANDIDATE@|$(3)|" \
    -e "s|@REGISTERS@|$(4)|" -e "s|@MODE@|$(5)|" -e "s|@COARSE_CELLS@|$(6)|" tools/equiv_job.tmpl > $(EQUIV_DIR)/$(1)_job.yaml
cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && status=0 && \
    { $(EQUIV) --config $(1)_job.yaml > $(1)_run.log 2>&1 || status=$$?; } && \
    echo "equiv $(1): exit $$status after $$(( $$(date +%s) - start )) s, report in $(EQUIV_DIR)/$(1)_report.json" && \
    tail -1 $(1)_run.log && echo "$(1) $$status" >> status.txt
endef

define EQUIV_CMD
$(SYNTH) ref --top tumbes_txs $(addprefix --lib ,$(TECH_LIB_SS) $(TECH_LIB_MACROS)) --remove-port scan_out \
    --threads $(CHECK_THREADS) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/ref_findings.txt $(RTL_FILES) \
    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
$(PYTHON) scripts/cell_models.py --netlist $(SYNTH_DIR)/tumbes_txs.v --netlist-out $(EQUIV_DIR)/in/synth.v \
    --drop-output scan_out
rm -f $(EQUIV_DIR)/status.txt

# RTL against the synthesized netlist, registers free
$(call equiv_step,synthesis,['in/ref.v'$(comma) 'in/ref.v.boxes'],in/synth.v,free,replace,true)

# synthesized against final netlist, register by register
$(call equiv_step,layout,['in/synth.v'],in/net.v,paired,strict,false)

failed=$$(cat $(EQUIV_DIR)/status.txt 2>/dev/null | awk '$$2 != 0 { printf "%s%s exit %s", sep, $$1, $$2; sep = ", " } \
    END { if (NR != 2) printf "%s%d of 2 steps ran", sep, NR }'); \
    test -z "$$failed" || $(PYTHON) scripts/pending.py equiv "prover $$failed"
endef

# Every bench run on the simulator with the RTL's assertions live, two-state from a random start
BENCH_ASSERT = $(PYTHON) tools/bench_assert.py --cells $(CELL_MODELS) --models $(MACRO_MODELS) --jobs $(CHECK_THREADS)
