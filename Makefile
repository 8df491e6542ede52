# Tringa-TRU build, checks and CI
#
# Hand-over between synthesis, the physical flow and the checks. These names
# and paths stay fixed:
#   SYNTH_NETLIST = build/synth/tru.v           synthesized netlist (make synth)
#   FUNC_SDC      = constraints/tru_func.sdc    func mode, 941 ps
#   SHIFT_SDC     = constraints/tru_shift.sdc   shift mode, 10 ns
#   PNR_DIR       = build/pnr                   each physical stage writes $(PNR_DIR)/STAGE.odb
#                                               and $(PNR_DIR)/STAGE.def
#   stages: 2_floorplan 3_pdn 3_scan 4_gpl 4_stitch 4_dpl
# flow/flow.mk makes $(PNR_DIR)/STAGE.odb and STAGE.def for each stage, and has
# the target check-floorplan (scripts/check_floorplan.tcl on the placed design).
# tb/bench.mk and tools/sim.mk hold the testbench targets.

SHELL = /bin/bash
.DEFAULT_GOAL = synth

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
SIGNOFF ?= signoff

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/tru.v
FUNC_SDC = constraints/tru_func.sdc
SHIFT_SDC = constraints/tru_shift.sdc
COMMON_SDC = constraints/tru_common.sdc
PNR_DIR = build/pnr
export SYNTH_NETLIST FUNC_SDC SHIFT_SDC PNR_DIR

# Content stamps
# A rule names $(call content,FILES) instead of the sources, so that a stage
# runs again when a source's content changes, not its date. A new checkout
# then keeps a build folder's results.
CONTENT_DIR = build/content
content = $(patsubst %,$(CONTENT_DIR)/%.sha256,$(1))

$(CONTENT_DIR)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

.PHONY: FORCE
FORCE:

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Slow-corner Liberty of the platform
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libs = $(foreach vt,$(1),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeram7_64x21.lib $(LIB_DIR)/fakeram7_128x64.lib
SLOW_LIBS = $(call cell_libs,RVT LVT SLVT) $(MACRO_LIBS)

# SLVT joins only if RVT and LVT miss the clock
SYNTH_VT ?= RVT LVT
SYNTH_LIBS = $(call cell_libs,$(SYNTH_VT)) $(MACRO_LIBS)
SLVT_MAX_PCT = 28

# The changes' own netlists are synthesized with the 1.0625 GHz grade's
# settings, also when a speed grade's or the power revision's make needs
# them, whose command lines would otherwise carry their own folder, RTL and
# constraints into the synthesis
CHANGE_SYNTH_SDC = constraints/tru_func.sdc constraints/tru_common.sdc
CHANGE_SYNTH_VARS = FUNC_SDC=constraints/tru_func.sdc COMMON_SDC=constraints/tru_common.sdc SYNTH_VT="RVT LVT" \
	SYNTH_GATES_BEHIND=0 SYNTH_GATES_EXCEPT=

# The closed database, its Vt recovery ECO, and the layout that the own
# checks read (make scan-shift OWN_STAGE=8_eco, for example)
FINAL_STAGE = 7_final
ECO_STAGE = 8_eco
OWN_STAGE ?= $(FINAL_STAGE)

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tb/bench.mk
include scripts/signoff.mk
include tools/sim.mk
include flow/views.mk
include scripts/pair.mk
include flow/lock.mk
include flow/spare.mk
include flow/metal.mk
include flow/live.mk
include flow/fast.mk
include flow/power.mk
include flow/mend.mk
include scripts/trace.mk
include tests/unit_power/power_unit.mk

# Synthesis
.PHONY: synth synth-checks vt-share
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call content,$(RTL_FILES) $(FUNC_SDC) $(COMMON_SDC) $(SYNTH_SCRIPT) design.json)
	$(run_synth)

synth-checks: $(SYNTH_NETLIST)
	@NETLIST_INPUT=$(SYNTH_NETLIST) $(OPENROAD) -no_init -exit scripts/check_netlist.tcl \
		> $(SYNTH_DIR)/check_netlist.log 2>&1; status=$$?; grep "^netlist check" $(SYNTH_DIR)/check_netlist.log; exit $$status

vt-share: $(SYNTH_NETLIST)
	@VT_INPUT=$(SYNTH_NETLIST) VT_REPORT=$(SYNTH_DIR)/vt_share.txt VT_SLVT_MAX=$(SLVT_MAX_PCT) \
		$(OPENROAD) -no_init -exit scripts/vt_share.tcl > $(SYNTH_DIR)/vt_share.log 2>&1; \
		status=$$?; grep "^vt share" $(SYNTH_DIR)/vt_share.log; exit $$status

# Placed design
PLACED_STAGE = 4_dpl
PLACED_DEF = $(PNR_DIR)/$(PLACED_STAGE).def
.PHONY: place
place: $(PLACED_DEF)

# Equivalence of the placed, stitched netlist with the RTL
EQUIV_DIR = build/equiv
EQUIV_DEF = $(PLACED_DEF)
EQUIV_NETLIST = $(EQUIV_DIR)/placed.v
.PHONY: equiv equiv-synth
equiv: $(EQUIV_DIR)/ref/ref.v $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(run_equiv)

equiv-synth: EQUIV_NETLIST = $(SYNTH_NETLIST)
equiv-synth: $(EQUIV_DIR)/ref/ref.v $(SYNTH_NETLIST)
	$(run_equiv)

$(EQUIV_DIR)/ref/ref.v: $(call content,$(RTL_FILES) design.json)
	$(run_equiv_reference)

$(EQUIV_DIR)/placed.v: $(EQUIV_DEF)
	@mkdir -p $(EQUIV_DIR)
	$(run_netlist_from_def)

# Sign-off runs, each in a folder of its own
SIGNOFF_CONFIG = signoff/tru.toml
SIGNOFF_RUNS = build/signoff_runs
.PHONY: signoff-design signoff-early signoff-placed
signoff-design:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/design

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_RUNS)/early

signoff-placed: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only macros,grid -D layout=$(PLACED_STAGE) --out $(SIGNOFF_RUNS)/placed

# CI: every step runs, and the last line counts them. The frozen design, the
# 1.2 GHz grade's copy and the 1.0625 GHz grade's copy go in three lanes side
# by side, each step's output in a log of its own. The copies and content
# stamps that more than one lane reads are made first.
CI_LANE_GRADE = model-check signoff-design synth synth-checks vt-share place signoff-placed equiv \
	signoff-early check-floorplan check-floorplan-fails
CI_LANE_CHANGES = signoff-mend-fast-design mend-unit-fast mend-fast-synth mend-fast-synth-checks mend-fast-vt-share \
	mend-fast-place mend-fast-equiv mend-fast-signoff-early mend-fast-check-floorplan
CI_LANE_POWER = signoff-mend-power-design mend-bench4 mend-unit-power mend-power-synth mend-power-synth-checks \
	mend-power-vt-share mend-power-place mend-power-equiv mend-power-signoff-early mend-power-check-floorplan
CI_STEPS = $(CI_LANE_GRADE) $(CI_LANE_CHANGES) $(CI_LANE_POWER)
CI_LOGS = build/ci
CI_SHARED = $(shell git ls-files constraints flow scripts tools tb design.json 2>/dev/null)
.PHONY: model-check unit
# The reference model against floating point and its bounds, and the
# derived queue depth and loop gains
model-check:
	cd model && python3 -m pytest -q test_model.py
	cd model && python3 queue_depth.py | tail -n 1
	cd model && python3 loop_gains.py | tail -n 1

# Unit benches of the RTL
unit:
	$(MAKE) -C tests/unit all
	$(MAKE) -f tests/unit/sample_side.mk all
	$(MAKE) -f tests/unit/decision.mk all

.PHONY: ci ci-prepare
ci-prepare: $(call content,$(CI_SHARED)) $(MEND_FAST_SRC)/design.json $(MEND_POWER_SRC)/design.json

ci: ci-prepare
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.status; \
	for lane in "$(CI_LANE_GRADE)" "$(CI_LANE_CHANGES)" "$(CI_LANE_POWER)"; do \
		( for step in $$lane; do \
			$(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; echo $$? > $(CI_LOGS)/$$step.status; \
		done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		cat $(CI_LOGS)/$$step.log 2>/dev/null; \
		if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
			passed=$$((passed + 1)); echo "=== $$step passed"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(SIGNOFF_RUNS)
