# Simulator and equivalence commands of the project's own checks in flow/checks.mk

# Four-state simulation, the kit's cells without their timing. The bench's top follows.
SIM_RUN = $(SIM) sim -nospecify --threads $(CHECK_THREADS) --top
SIM_DEFINE = -D
SIM_FILE_LIST = -f

# Equivalence of the final netlist with the RTL. The prover refuses a path through a link and inputs
# in its working folder, so it runs in the real folder with the inputs in in/. Only exit 0 is a proof.
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBERTY = $(foreach library,$(TECH_LIB_SS) $(TECH_LIB_MACROS),'$(library)',)

define EQUIV_CMD
$(SYNTH) ref --top tumbes_txs $(addprefix --lib ,$(TECH_LIB_SS) $(TECH_LIB_MACROS)) --remove-port scan_out \
    --threads $(CHECK_THREADS) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/ref_findings.txt $(RTL_FILES) \
    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|,\]|]|" -e "s|@THREADS@|$(CHECK_THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/equiv_job.tmpl > $(EQUIV_DIR)/job.yaml
cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && status=0 && \
    { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
    echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, report in $(EQUIV_DIR)/report.json" && \
    tail -5 run.log && { test $$status -eq 0 || $(PYTHON) $(CURDIR)/scripts/pending.py equiv "prover exit $$status"; }
endef
