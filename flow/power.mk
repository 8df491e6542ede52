# Power revision of the 1.0625 GHz grade (release 1.6)
#
# The revision implements release 1.5's function cycle for cycle with less
# clock and register power. make applies the lock-detect patches,
# eco/metal/, eco/live/ and then eco/power/ to a copy under build/power/src,
# where release 1.5's bench runs unchanged and from which the revision is
# synthesized and implemented anew at 941 ps, at the 1.0625 GHz grade's
# outline, pins and macro places, under build/power. make power-TARGET runs
# any target of this Makefile for the revision, for example make
# power-synth, power-place, power-gds or power-eco-gds.

POWER_DIR = build/power
POWER_SRC = $(POWER_DIR)/src
POWER_PATCHES = $(sort $(wildcard eco/power/*.patch))
POWER_PNR_DIR = $(POWER_DIR)/pnr
POWER_SYNTH_DIR = $(POWER_DIR)/synth
POWER_CONFIG = signoff/tru_power.toml
POWER_ECO_CONFIG = signoff/tru_power_eco.toml

.PHONY: power-copy

# The revision's copy
power-copy: $(POWER_SRC)/design.json

$(POWER_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(POWER_PATCHES) scripts/lock_copy.py)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)
	cp -r --parents $(LOCK_COPIED) $(POWER_SRC)/
	for patch in $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(POWER_PATCHES); do \
		patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/lock_copy.py $(POWER_SRC)

POWER_RTL_FILES = $(shell test -f $(POWER_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(POWER_SRC)/design.json"))["files"]))')

# Synthesis gates registers with a reset too, which it leaves alone on the
# free clock otherwise, but puts no gate behind an RTL gate, so that the
# clock tree keeps one gate level. The register sets behind the stream and
# FFT gates keep their enables' multiplexers, as in release 1.5, and the
# circular lines and even-bin stores carry their gate's condition on the
# free clock instead. The flow places the spare groups with the design, and
# the pins come from the grade's pin table, as for the 1.2 GHz grade.
POWER_GATES_EXCEPT = u_ingest*/block_phase* u_ingest*/hold_* u_ingest*/write_index* u_ramp/slope_reg* \
	u_vector*/angle* u_vector*/x* u_vector*/y* u_xspec*/c_i* u_xspec*/c_q* u_xspec*/upper_half*
POWER_VIEWS_STAGE = 8_eco
POWER_VARS = PNR_DIR=$(POWER_PNR_DIR) SYNTH_DIR=$(POWER_SYNTH_DIR) SYNTH_NETLIST=$(POWER_SYNTH_DIR)/tru.v \
	SYNTH_GATES_BEHIND=1 SYNTH_GATES_EXCEPT="$(POWER_GATES_EXCEPT)" GRADE_SETTINGS=flow/settings_power.tcl GRADE_INPUTS="flow/pins.tsv flow/place_spares.tcl" \
	EQUIV_DIR=$(POWER_DIR)/equiv OWN_DIR=$(POWER_DIR)/own \
	SIGNOFF_CONFIG=$(POWER_CONFIG) SIGNOFF_ECO_CONFIG=$(POWER_ECO_CONFIG) SIGNOFF_RUNS=$(POWER_DIR)/signoff_runs \
	VIEWS_DIR=$(POWER_DIR)/views VIEWS_CHECK_DIR=$(POWER_DIR)/views_check VIEWS_STAGE=$(POWER_VIEWS_STAGE) \
	PAIR_DIR=$(POWER_DIR)/pair BENCH_DIR=$(POWER_DIR)/bench \
	VIEWS_SPARES=yes PICTURE_STAGE=$(POWER_VIEWS_STAGE) PICTURE_FILE=doc/img/layout_power.png

power-%: $(POWER_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $(POWER_VARS) RTL_FILES="$(POWER_RTL_FILES)" $*

# The Vt recovery ECO changes masters' flavour only: every cell in its place,
# every wire as on the closed database. The fault moves one scan flip-flop by a
# site and gives another a larger size, in a copy of the ECO's DEF.
.PHONY: check-vt-swap check-vt-swap-fails
check-vt-swap: $(PNR_DIR)/$(ECO_STAGE).def $(PNR_DIR)/$(FINAL_STAGE).def
	@python3 scripts/check_vt_swap.py --start $(PNR_DIR)/$(FINAL_STAGE).def --eco $<

VT_SWAP_FAULT_DIR = $(PNR_DIR)/faults
check-vt-swap-fails: $(PNR_DIR)/$(ECO_STAGE).def $(PNR_DIR)/$(FINAL_STAGE).def
	@mkdir -p $(VT_SWAP_FAULT_DIR)
	@awk 'BEGIN { moved = 0; sized = 0 } \
		/^    - .* SDFHx1_ASAP7_75t_R .* PLACED \( [0-9]+ [0-9]+ \)/ && !moved { \
			match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
			sub("PLACED \\( " x, "PLACED ( " (x + 54)); moved = 1 } \
		/^    - .* INVx1_ASAP7_75t_R / && !sized { sub("INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"); sized = 1 } \
		{ print }' $< > $(VT_SWAP_FAULT_DIR)/vt_swap.def
	@if cmp -s $< $(VT_SWAP_FAULT_DIR)/vt_swap.def; then echo "check vt swap: the fault was not planted"; exit 1; fi
	@if python3 scripts/check_vt_swap.py --start $(PNR_DIR)/$(FINAL_STAGE).def --eco $(VT_SWAP_FAULT_DIR)/vt_swap.def \
			> $(VT_SWAP_FAULT_DIR)/vt_swap.log 2>&1; then \
		cat $(VT_SWAP_FAULT_DIR)/vt_swap.log; echo "check vt swap passed the copy with a moved and a resized cell"; exit 1; \
	fi; \
	grep "FAIL" $(VT_SWAP_FAULT_DIR)/vt_swap.log; \
	if grep -q "moved or turned: FAIL" $(VT_SWAP_FAULT_DIR)/vt_swap.log && grep -q "changed master: FAIL" $(VT_SWAP_FAULT_DIR)/vt_swap.log; then \
		echo "check vt swap fails on the moved and resized copy, as it must"; \
	else \
		echo "check vt swap failed on the copy, but not on both planted changes"; exit 1; \
	fi

# Release 1.5's RTL against the revision's synthesized netlist, to see which
# registers the equivalence checker can pair across the change
POWER_LIVE_EQUIV_DIR = $(POWER_DIR)/equiv_live
.PHONY: power-equiv-live
power-equiv-live: EQUIV_DIR = $(POWER_LIVE_EQUIV_DIR)
power-equiv-live: EQUIV_NETLIST = $(POWER_SYNTH_DIR)/tru.v
power-equiv-live: EQUIV_HINTS = $(POWER_SYNTH_DIR)/stages
power-equiv-live: $(POWER_LIVE_EQUIV_DIR)/ref/ref.v
	@test -f $(EQUIV_NETLIST) || { echo "power-equiv-live: $(EQUIV_NETLIST) is missing (make power-synth)"; exit 1; }
	$(run_equiv)

$(POWER_LIVE_EQUIV_DIR)/ref/ref.v: EQUIV_DIR = $(POWER_LIVE_EQUIV_DIR)
$(POWER_LIVE_EQUIV_DIR)/ref/ref.v: RTL_FILES = $(LIVE_RTL_FILES)
$(POWER_LIVE_EQUIV_DIR)/ref/ref.v: $(LIVE_SRC)/design.json
	$(run_equiv_reference)

# The revision's function checks, as CI runs them
.PHONY: signoff-power-design
signoff-power-design: $(POWER_SRC)/design.json
	$(SIGNOFF) run $(POWER_CONFIG) -j 8 --only lock,design,bench --out $(SIGNOFF_RUNS)/power_design

# Four-state run of the revision's copy: no output may be unknown once the
# first reset is over. Only this run sees the circular lines' pointer reset,
# because in two states a line equals the shifting one from any pointer, so
# its fault is that reset taken away.
POWER_BENCH4_DIR = $(POWER_DIR)/bench4
POWER_BENCH4_FAULT = tests/faults/power_pointer_unreset.patch
.PHONY: power-bench4 power-bench4-fails
power-bench4: $(POWER_SRC)/design.json
	@mkdir -p $(POWER_BENCH4_DIR)
	@(cd $(POWER_SRC) && $(call run_sim4,tb/tru_tb.f,$(BENCH4_ARGS),$(abspath $(POWER_BENCH4_DIR))/four_state.log)); \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(POWER_BENCH4_DIR)/four_state.log)" = "BENCH PASS" ]; then \
		echo "power bench4 four-state pass"; \
	else \
		echo "power bench4 four-state FAIL"; grep "BENCH FAIL\|rror" $(POWER_BENCH4_DIR)/four_state.log | head -5; exit 1; \
	fi

power-bench4-fails: $(POWER_SRC)/design.json
	@rm -rf $(POWER_BENCH4_DIR)/fault
	@mkdir -p $(POWER_BENCH4_DIR)/fault
	@cp -r $(POWER_SRC)/rtl $(POWER_SRC)/tb $(POWER_SRC)/tests $(POWER_BENCH4_DIR)/fault/
	@patch -s -d $(POWER_BENCH4_DIR)/fault -p1 < $(POWER_BENCH4_FAULT)
	@(cd $(POWER_BENCH4_DIR)/fault && $(call run_sim4,tb/tru_tb.f,$(BENCH4_ARGS),four_state.log)); \
	line=$$(grep -m 1 "BENCH FAIL.*an output is unknown after reset" $(POWER_BENCH4_DIR)/fault/four_state.log); \
	if [ -n "$$line" ] && [ "$$(tail -n 1 $(POWER_BENCH4_DIR)/fault/four_state.log)" != "BENCH PASS" ]; then \
		echo "power bench4 fails on $(POWER_BENCH4_FAULT), as it must: $$line"; \
	else \
		echo "power bench4 did not fail on $(POWER_BENCH4_FAULT)"; tail -n 5 $(POWER_BENCH4_DIR)/fault/four_state.log; exit 1; \
	fi
