# Team tools and the recipes that call them

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_GATES_BEHIND ?= 0
SYNTH_GATES_EXCEPT ?=

define run_synth
rm -rf $(SYNTH_DIR)
mkdir -p $(SYNTH_DIR)
@echo "$(SYNTH) $(SYNTH_SCRIPT): log in $(SYNTH_DIR)/synth.log"
@SYNTH_OUT=$(SYNTH_DIR) SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(FUNC_SDC) \
	SYNTH_GATES_BEHIND=$(SYNTH_GATES_BEHIND) SYNTH_GATES_EXCEPT="$(SYNTH_GATES_EXCEPT)" $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
@grep -h "FLOW-040\|PROOF-001\|SEQ-011" $(SYNTH_DIR)/synth.log || true
endef

# Equivalence of a netlist with the RTL
# The reference leaves out scan_out, which the RTL ties low and the chains
# drive, and the job holds scan_en at 0. The stages of the synthesis run
# guide the proof, also of the placed netlist, so they must come from the
# run whose netlist was placed. Without them the placed netlist was still
# open after 20 minutes.
EQUIV_BUDGET_S = 1200
EQUIV_HINTS = $(SYNTH_DIR)/stages

define run_equiv_reference
rm -rf $(EQUIV_DIR)/ref
mkdir -p $(EQUIV_DIR)/ref
@echo "$(SYNTH) ref: log in $(EQUIV_DIR)/ref/ref.log"
@$(SYNTH) ref --top tru $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	-o $(EQUIV_DIR)/ref/ref.v --findings $(EQUIV_DIR)/ref/ref.findings $(RTL_FILES) \
	> $(EQUIV_DIR)/ref/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref/ref.log; exit 1; }
endef

define run_equiv
@python3 tools/eqcheck/make_job.py --work $(EQUIV_DIR)/job --ref $(EQUIV_DIR)/ref/ref.v \
	--findings $(EQUIV_DIR)/ref/ref.findings --netlist $(EQUIV_NETLIST) $(addprefix --hints ,$(EQUIV_HINTS)) \
	$(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out --budget $(EQUIV_BUDGET_S)
@cd $(realpath $(EQUIV_DIR))/job && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status
endef

# Netlist of a placed DEF for the equivalence job
define run_netlist_from_def
@EQUIV_DEF=$(EQUIV_DEF) EQUIV_NETLIST=$@ $(OPENROAD) -no_init -exit tools/eqcheck/netlist_from_def.tcl \
	> $@.log 2>&1 || { tail -20 $@.log; exit 1; }
endef

# Clock tree and routing options of the place-and-route tool. The tree
# builder spends skew on timing unless the skew is bounded.
CTS_ARGS = -max_skew 50
PRE_CTS_TCL = tools/pnr_pre_cts.tcl
PRE_GLOBAL_ROUTE_TCL = tools/pnr_pre_global_route.tcl

# Synthesis of the lock-detect ECO's patch logic alone, RVT only, for a
# shorter clock than the block's (tools/synth_patch.tcl says why)
PATCH_SYNTH_SCRIPT = tools/synth_patch.tcl
PATCH_PERIOD_PS = 500
PATCH_LIBS = $(call cell_libs,RVT)

define run_synth_patch
rm -rf $(LOCK_PATCH_DIR)
mkdir -p $(LOCK_PATCH_DIR)
@echo "$(SYNTH) $(PATCH_SYNTH_SCRIPT): log in $(LOCK_PATCH_DIR)/synth.log"
@PATCH_OUT=$(LOCK_PATCH_DIR) PATCH_LIBS="$(PATCH_LIBS)" PATCH_FILES="$(LOCK_PATCH_RTL)" PATCH_PERIOD_PS=$(PATCH_PERIOD_PS) \
	$(SYNTH) $(PATCH_SYNTH_SCRIPT) > $(LOCK_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(LOCK_PATCH_DIR)/synth.log; exit 1; }
@grep -h "FLOW-040" $(LOCK_PATCH_DIR)/synth.log || true
endef

# Synthesis of the averaged lock detector's patch logic, with timed ports
LIVE_PATCH_SYNTH_SCRIPT = tools/synth_live_patch.tcl

define run_synth_live_patch
rm -rf $(LIVE_PATCH_DIR)
mkdir -p $(LIVE_PATCH_DIR)
@echo "$(SYNTH) $(PATCH_SYNTH_SCRIPT): log in $(LIVE_PATCH_DIR)/synth.log"
@PATCH_OUT=$(LIVE_PATCH_DIR) PATCH_LIBS="$(PATCH_LIBS)" PATCH_FILES="$(LIVE_PATCH_RTL)" PATCH_PERIOD_PS=$(PATCH_PERIOD_PS) \
	PATCH_TOP=tru_live_patch PATCH_PARAMETERS="CONFIG_RESET=16'h$$($(LIVE_RESET) $(LIVE_SRC)/rtl/tru_lock_regs.v)" \
	$(SYNTH) $(PATCH_SYNTH_SCRIPT) > $(LIVE_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(LIVE_PATCH_DIR)/synth.log; exit 1; }
@grep -h "FLOW-040" $(LIVE_PATCH_DIR)/synth.log || true
endef

# Synthesis of a metal fix's patch logic onto the spare cells' types alone
METAL_PATCH_SYNTH_SCRIPT = tools/synth_metal_patch.tcl

define run_synth_metal_patch
rm -rf $(METAL_PATCH_DIR)
mkdir -p $(METAL_PATCH_DIR)
@echo "$(SYNTH) $(METAL_PATCH_SYNTH_SCRIPT): log in $(METAL_PATCH_DIR)/synth.log"
@PATCH_OUT=$(METAL_PATCH_DIR) PATCH_LIBS="$(PATCH_LIBS)" PATCH_FILES=flow/11_metal_patch.v PATCH_CELLS="$(METAL_PATCH_CELLS)" \
	PATCH_PARAMETERS="OLD=16'h$$($(METAL_RESET) $(LOCK_SRC)/rtl/tru_lock_regs.v) NEW=16'h$$($(METAL_RESET) $(METAL_SRC)/rtl/tru_lock_regs.v)" \
	$(SYNTH) $(METAL_PATCH_SYNTH_SCRIPT) > $(METAL_PATCH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_PATCH_DIR)/synth.log; exit 1; }
@grep -h "PATCH\|FLOW-040" $(METAL_PATCH_DIR)/synth.log || true
endef
