# Release 1.8: four faults at the ports mended, in both grades' hand-offs
#
# The mend's patches in eco/mend/ go on top of each grade's RTL: release
# 1.5's copy (the lock-detect patches, eco/metal/ and eco/live/) for the
# 1.2 GHz grade, and the power revision's (the same and eco/power/) for the
# 1.0625 GHz grade. Each grade is implemented anew from its copy, with the
# spare groups placed with the design, at its outline, pins and macro
# places, and brought to its Vt mix by the Vt recovery ECO 8_eco, its
# hand-off. make mend-fast-TARGET and make mend-power-TARGET run any target
# of this Makefile for a grade, for example mend-fast-synth, mend-fast-gds
# or mend-power-eco-gds.

MEND_PATCHES = $(sort $(wildcard eco/mend/*.patch))
MEND_FAST_DIR = build/mend_fast
MEND_FAST_SRC = $(MEND_FAST_DIR)/src
MEND_POWER_DIR = build/mend_power
MEND_POWER_SRC = $(MEND_POWER_DIR)/src
MEND_FAST_CONFIG = signoff/tru_mend_fast.toml
MEND_FAST_ECO_CONFIG = signoff/tru_mend_fast_eco.toml
MEND_POWER_CONFIG = signoff/tru_mend_power.toml
MEND_POWER_ECO_CONFIG = signoff/tru_mend_power_eco.toml
MEND_VIEWS_STAGE = 8_eco

.PHONY: mend-copies

mend-copies: $(MEND_FAST_SRC)/design.json $(MEND_POWER_SRC)/design.json

# copy FOLDER, PATCHES
define mend_copy
rm -rf $(1)
mkdir -p $(1)
cp -r --parents $(LOCK_COPIED) $(1)/
for patch in $(2); do \
	patch -d $(1) -p1 --no-backup-if-mismatch -s < $$patch || { echo "mend copy: $$patch does not apply"; exit 1; }; \
done
python3 scripts/lock_copy.py $(1)
endef

$(MEND_FAST_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(MEND_PATCHES) \
		scripts/lock_copy.py)
	$(call mend_copy,$(MEND_FAST_SRC),$(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(MEND_PATCHES))

$(MEND_POWER_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(POWER_PATCHES) \
		$(MEND_PATCHES) scripts/lock_copy.py)
	$(call mend_copy,$(MEND_POWER_SRC),$(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(POWER_PATCHES) $(MEND_PATCHES))

copy_files = $(shell test -f $(1)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))')
MEND_FAST_RTL_FILES = $(call copy_files,$(MEND_FAST_SRC))
MEND_POWER_RTL_FILES = $(call copy_files,$(MEND_POWER_SRC))

# The 1.2 GHz grade: its constraints, Vt choice and port budgets as before,
# the spare groups placed with the design
MEND_FAST_VARS = PNR_DIR=$(MEND_FAST_DIR)/pnr SYNTH_DIR=$(MEND_FAST_DIR)/synth SYNTH_NETLIST=$(MEND_FAST_DIR)/synth/tru.v \
	FUNC_SDC=constraints/tru_fast_func.sdc SHIFT_SDC=constraints/tru_fast_shift.sdc \
	COMMON_SDC=constraints/tru_fast_common.sdc GRADE_SETTINGS=flow/settings_mend.tcl \
	GRADE_INPUTS="flow/pins.tsv flow/place_spares.tcl" \
	SYNTH_VT="$(FAST_SYNTH_VT)" EQUIV_DIR=$(MEND_FAST_DIR)/equiv OWN_DIR=$(MEND_FAST_DIR)/own \
	SIGNOFF_CONFIG=$(MEND_FAST_CONFIG) SIGNOFF_ECO_CONFIG=$(MEND_FAST_ECO_CONFIG) SIGNOFF_RUNS=$(MEND_FAST_DIR)/signoff_runs \
	VIEWS_DIR=$(MEND_FAST_DIR)/views VIEWS_CHECK_DIR=$(MEND_FAST_DIR)/views_check VIEWS_STAGE=$(MEND_VIEWS_STAGE) \
	PAIR_DIR=$(MEND_FAST_DIR)/pair BENCH_DIR=$(MEND_FAST_DIR)/bench GRADE=fast \
	VIEWS_CLOCK_PERIOD=833 VIEWS_PORT_BUDGETS="$(FAST_PORT_BUDGETS)" VIEWS_SPARES=yes \
	PICTURE_STAGE=$(MEND_VIEWS_STAGE) PICTURE_FILE=doc/img/layout_fast.png \
	SPARE_FAULT_STAGE=$(FINAL_STAGE) SPARE_FAULT_CHAINS=$(MEND_FAST_DIR)/pnr/scan_chains.txt \
	LATENCY_COPY=$(MEND_FAST_SRC) LATENCY_RTL_BENCH=$(MEND_FAST_DIR)/mend_tests/obj/Vtru_tb

# The 1.0625 GHz grade: the power revision's settings
MEND_POWER_VARS = PNR_DIR=$(MEND_POWER_DIR)/pnr SYNTH_DIR=$(MEND_POWER_DIR)/synth SYNTH_NETLIST=$(MEND_POWER_DIR)/synth/tru.v \
	SYNTH_GATES_BEHIND=1 SYNTH_GATES_EXCEPT="$(POWER_GATES_EXCEPT)" GRADE_SETTINGS=flow/settings_mend.tcl \
	GRADE_INPUTS="flow/pins.tsv flow/place_spares.tcl" \
	EQUIV_DIR=$(MEND_POWER_DIR)/equiv OWN_DIR=$(MEND_POWER_DIR)/own \
	SIGNOFF_CONFIG=$(MEND_POWER_CONFIG) SIGNOFF_ECO_CONFIG=$(MEND_POWER_ECO_CONFIG) SIGNOFF_RUNS=$(MEND_POWER_DIR)/signoff_runs \
	VIEWS_DIR=$(MEND_POWER_DIR)/views VIEWS_CHECK_DIR=$(MEND_POWER_DIR)/views_check VIEWS_STAGE=$(MEND_VIEWS_STAGE) \
	PAIR_DIR=$(MEND_POWER_DIR)/pair BENCH_DIR=$(MEND_POWER_DIR)/bench \
	VIEWS_SPARES=yes PICTURE_STAGE=$(MEND_VIEWS_STAGE) PICTURE_FILE=doc/img/layout.png \
	SPARE_FAULT_STAGE=$(FINAL_STAGE) SPARE_FAULT_CHAINS=$(MEND_POWER_DIR)/pnr/scan_chains.txt \
	LATENCY_COPY=$(MEND_POWER_SRC) LATENCY_RTL_BENCH=$(MEND_POWER_DIR)/mend_tests/obj/Vtru_tb

# The 1.0625 GHz grade's synthesis names the clock faults' register for its
# reset, which it gates
ifeq ($(PNR_DIR),$(MEND_POWER_DIR)/pnr)
CLOCK_FAULT_SINK = u_ctrl.gain_ki1[1]$$_SDFFE_PP1P_
SPARE_CLOCK_SINK = u_ctrl.gain_ki1[1]$$_SDFFE_PP1P_
endif

mend-fast-%: $(MEND_FAST_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $(MEND_FAST_VARS) RTL_FILES="$(MEND_FAST_RTL_FILES)" $*

mend-power-%: $(MEND_POWER_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $(MEND_POWER_VARS) RTL_FILES="$(MEND_POWER_RTL_FILES)" $*

# Each copy's function checks, as CI runs them
.PHONY: signoff-mend-fast-design signoff-mend-power-design
signoff-mend-fast-design: $(MEND_FAST_SRC)/design.json
	$(SIGNOFF) run $(MEND_FAST_CONFIG) -j 8 --only lock,design,bench --out $(SIGNOFF_RUNS)/mend_fast_design

signoff-mend-power-design: $(MEND_POWER_SRC)/design.json
	$(SIGNOFF) run $(MEND_POWER_CONFIG) -j 8 --only lock,design,bench --out $(SIGNOFF_RUNS)/mend_power_design

# cfg_ready falls with rst_n through the reset synchronizer's clear, which
# timing analysis follows only when told. The check times that path at both
# corners on a stage's layout against the func constraints. Its fault halves
# rst_n's max delay in a copy of the constraints, which no layout can meet.
RESET_READY_DIR = $(OWN_DIR)/reset_ready
RESET_READY_STAGE ?= $(OWN_STAGE)
.PHONY: reset-ready reset-ready-fails

# reset_ready_run SDC, LOG PREFIX
define reset_ready_run
status=0; \
for corner in ss ff; do \
	log=$(2).$$corner.log; \
	TIMING_STAGE=$(RESET_READY_STAGE) TIMING_SDC=$(1) TIMING_CORNER=$$corner \
		$(PNR) -no_init -exit scripts/reset_ready.tcl > $$log 2>&1 || status=1; \
	line=$$(grep "^reset ready" $$log); \
	if [ -z "$$line" ]; then status=1; line="reset ready $(RESET_READY_STAGE) func $$corner: FAIL, $$(grep -m 1 -i error $$log || tail -n 1 $$log)"; fi; \
	echo "$$line"; \
done
endef

reset-ready:
	@mkdir -p $(RESET_READY_DIR)
	@$(call reset_ready_run,$(FUNC_SDC),$(RESET_READY_DIR)/$(RESET_READY_STAGE)); exit $$status

reset-ready-fails:
	@mkdir -p $(RESET_READY_DIR)/fault
	@cp constraints/*.sdc $(RESET_READY_DIR)/fault/
	@sdc=$(RESET_READY_DIR)/fault/$(notdir $(FUNC_SDC)); \
	period=$$(awk '/^set_max_delay .* rst_n/ { print $$2 }' $$sdc); \
	sed -i "s/^set_max_delay $$period -ignore_clock_latency -from \[get_ports rst_n\]/set_max_delay $$((period / 2)) -ignore_clock_latency -from [get_ports rst_n]/" $$sdc; \
	if cmp -s $$sdc $(FUNC_SDC); then echo "reset ready fault: not planted"; exit 1; fi
	@$(call reset_ready_run,$(RESET_READY_DIR)/fault/$(notdir $(FUNC_SDC)),$(RESET_READY_DIR)/fault/$(RESET_READY_STAGE)); \
	if [ $$status -ne 0 ] && grep -q "slack -[0-9.]* ps .*: FAIL" $(RESET_READY_DIR)/fault/$(RESET_READY_STAGE).ss.log; then \
		echo "reset ready fails with rst_n's max delay halved, as it must"; \
	else \
		echo "reset ready did not fail with rst_n's max delay halved"; exit 1; \
	fi

# Four-state runs of both copies: no output may be unknown once the first
# reset is over. The fault is the power revision's, the circular lines'
# pointer reset taken away, in a copy of the 1.0625 GHz grade's.
MEND_BENCH4_DIR = build/mend_bench4
.PHONY: mend-bench4 mend-bench4-fails

mend-bench4: $(MEND_FAST_SRC)/design.json $(MEND_POWER_SRC)/design.json
	@mkdir -p $(MEND_BENCH4_DIR)
	@failed=0; \
	for grade in fast power; do \
		copy=build/mend_$$grade/src; log=$(MEND_BENCH4_DIR)/$$grade.log; \
		(cd $$copy && $(call run_sim4,tb/tru_tb.f,$(BENCH4_ARGS),$(abspath $(MEND_BENCH4_DIR))/$$grade.log)); \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
			echo "mend bench4 $$grade four-state pass"; \
		else \
			echo "mend bench4 $$grade four-state FAIL"; grep "BENCH FAIL\|rror" $$log | head -5; failed=1; \
		fi; \
	done; \
	exit $$failed

mend-bench4-fails: $(MEND_POWER_SRC)/design.json
	@rm -rf $(MEND_BENCH4_DIR)/fault
	@mkdir -p $(MEND_BENCH4_DIR)/fault
	@cp -r $(MEND_POWER_SRC)/rtl $(MEND_POWER_SRC)/tb $(MEND_POWER_SRC)/tests $(MEND_BENCH4_DIR)/fault/
	@patch -s -d $(MEND_BENCH4_DIR)/fault -p1 < $(POWER_BENCH4_FAULT)
	@(cd $(MEND_BENCH4_DIR)/fault && $(call run_sim4,tb/tru_tb.f,$(BENCH4_ARGS),four_state.log)); \
	line=$$(grep -m 1 "BENCH FAIL.*an output is unknown after reset" $(MEND_BENCH4_DIR)/fault/four_state.log); \
	if [ -n "$$line" ] && [ "$$(tail -n 1 $(MEND_BENCH4_DIR)/fault/four_state.log)" != "BENCH PASS" ]; then \
		echo "mend bench4 fails on $(POWER_BENCH4_FAULT), as it must: $$line"; \
	else \
		echo "mend bench4 did not fail on $(POWER_BENCH4_FAULT)"; tail -n 5 $(MEND_BENCH4_DIR)/fault/four_state.log; exit 1; \
	fi

# Port trace compare of the two grades' RTL: the power revision with the
# mend against release 1.5's function with the mend, in every cycle of every
# bench run. Its fault delays the revision's spec_valid by a cycle.
MEND_TRACE_DIR = build/mend_trace
MEND_TRACE_COMPARE = python3 scripts/trace_compare.py --work $(MEND_TRACE_DIR) --plusargs "$(BENCH_PERIOD)"
.PHONY: mend-trace mend-trace-fails

mend-trace: $(MEND_FAST_SRC)/design.json $(MEND_POWER_SRC)/design.json
	@$(MEND_TRACE_COMPARE) --reference $(MEND_FAST_SRC) --revision $(MEND_POWER_SRC) --labels fast,power

mend-trace-fails: $(MEND_FAST_SRC)/design.json $(MEND_POWER_SRC)/design.json
	@rm -rf $(MEND_TRACE_DIR)/fault
	@mkdir -p $(MEND_TRACE_DIR)/fault/src
	@cp -r $(MEND_POWER_SRC)/. $(MEND_TRACE_DIR)/fault/src/
	@patch -d $(MEND_TRACE_DIR)/fault/src -p1 --no-backup-if-mismatch -s < $(TRACE_FAULT) || \
		{ echo "mend-trace-fails: $(TRACE_FAULT) does not apply to $(MEND_POWER_SRC)"; exit 1; }
	@$(MEND_TRACE_COMPARE) --reference $(MEND_FAST_SRC) --revision $(MEND_TRACE_DIR)/fault/src --labels fast,fault \
		> $(MEND_TRACE_DIR)/fault/compare.log 2>&1; \
		status=$$?; \
		line=$$(grep -m 1 "DIFFER .*differs at cycle [0-9]*: spec_valid fast=" $(MEND_TRACE_DIR)/fault/compare.log); \
		if [ $$status -ne 0 ] && [ -n "$$line" ] && tail -n 1 $(MEND_TRACE_DIR)/fault/compare.log | grep -q ": FAIL$$"; then \
			echo "mend-trace fails on $(TRACE_FAULT), as it must:"; \
			echo "$$line"; tail -n 1 $(MEND_TRACE_DIR)/fault/compare.log; \
		else \
			echo "mend-trace did not fail on $(TRACE_FAULT)"; tail -n 5 $(MEND_TRACE_DIR)/fault/compare.log; exit 1; \
		fi

# Unit benches of both copies, with expected values from each copy's model.
# The power revision's FFTs and cross-spectrum have clock ports that the
# generic benches of those units do not drive, so its own benches stand in.
# The control unit's bench predates the lock registers and is run on neither.
MEND_UNIT_POWER_VARS = POWER_UNIT_SRC=$(MEND_POWER_SRC) POWER_UNIT_MODEL=$(MEND_POWER_SRC)
.PHONY: mend-unit-fast mend-unit-power mend-unit-power-fails

mend-unit-fast: $(MEND_FAST_SRC)/design.json
	@$(MAKE) --no-print-directory -C $(MEND_FAST_SRC) -f tests/unit/Makefile all
	@$(MAKE) --no-print-directory -f $(MEND_FAST_SRC)/tests/unit/sample_side.mk all
	@$(MAKE) --no-print-directory -f $(MEND_FAST_SRC)/tests/unit/decision.mk tru_loop tru_vector tru_xspec tru_dec_fft

mend-unit-power: $(MEND_POWER_SRC)/design.json
	@$(MAKE) --no-print-directory -C $(MEND_POWER_SRC) -f tests/unit/Makefile tru_mult tru_ramp tru_rotator tru_lock
	@$(MAKE) --no-print-directory -f $(MEND_POWER_SRC)/tests/unit/sample_side.mk all
	@$(MAKE) --no-print-directory -f $(MEND_POWER_SRC)/tests/unit/decision.mk tru_loop tru_vector
	@$(MAKE) --no-print-directory power-unit $(MEND_UNIT_POWER_VARS)

mend-unit-power-fails: $(MEND_POWER_SRC)/design.json
	@$(MAKE) --no-print-directory power-unit-fails $(MEND_UNIT_POWER_VARS)

# The mend's port runs before and after the RTL mend
include tests/mend/mend_tests.mk
