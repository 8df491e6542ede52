# Averaged lock detector of release 1.5, as a functional ECO on each grade's
# handed-over database (the metal fix). make applies the lock-detect
# patches, eco/metal/ and then eco/live/ to a copy under build/live/src,
# where the change's bench runs and from which its RTL is synthesized.

LIVE_STAGE = 12_live
LIVE_START = $(METAL_STAGE)
LIVE_DIR = build/live
LIVE_SRC = $(LIVE_DIR)/src
LIVE_PATCHES = $(sort $(wildcard eco/live/*.patch))
LIVE_SYNTH_DIR = $(LIVE_DIR)/synth
LIVE_NETLIST = $(LIVE_SYNTH_DIR)/tru.v
LIVE_PATCH_DIR = $(LIVE_DIR)/patch
LIVE_PATCH_RTL = flow/12_live_patch.v $(addprefix $(LIVE_SRC)/rtl/,tru_lock_average.v tru_lock_state.v)
LIVE_CONFIG ?= signoff/tru_live.toml

.PHONY: live-copy live-synth live-patch

# The change's copy
live-copy: $(LIVE_SRC)/design.json

$(LIVE_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) scripts/lock_copy.py)
	rm -rf $(LIVE_SRC)
	mkdir -p $(LIVE_SRC)
	cp -r --parents $(LOCK_COPIED) $(LIVE_SRC)/
	for patch in $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES); do \
		patch -d $(LIVE_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/lock_copy.py $(LIVE_SRC)

LIVE_RTL_FILES = $(shell test -f $(LIVE_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(LIVE_SRC)/design.json"))["files"]))')

# Synthesis of the change's RTL, against which both grades' ECOs are proved
live-synth: $(LIVE_NETLIST)

$(LIVE_NETLIST): $(LIVE_SRC)/design.json $(call content,$(CHANGE_SYNTH_SDC) $(SYNTH_SCRIPT))
	$(MAKE) --no-print-directory live-synth-run $(CHANGE_SYNTH_VARS) SYNTH_DIR=$(LIVE_SYNTH_DIR) RTL_FILES="$(LIVE_RTL_FILES)"

.PHONY: live-synth-run
live-synth-run: SYNTH_DIR = $(LIVE_SYNTH_DIR)
live-synth-run: RTL_FILES = $(LIVE_RTL_FILES)
live-synth-run:
	$(run_synth)

# The patch logic alone, with LOCKCFG's new reset value from the change's
# RTL, and its cells as a table in the names of the change's design
LIVE_RESET = python3 -c 'import re, sys; print(re.search(r"config_value <= 16.h([0-9A-Fa-f]+);", open(sys.argv[1]).read()).group(1))'

live-patch: $(LIVE_PATCH_DIR)/patch.tsv

# The patch is synthesized once for both grades, for a 700 ps clock, so
# that its own register paths keep room for the wires that its synthesis
# does not see at 833 ps. Its ports are timed as at 833 ps, less the 133 ps
# by which the period is shorter. A register value reaches its port 200 ps
# after the edge, through the register and its input buffer, and 320 ps for
# the gains and the loop filters' strobes, which come through the repeater
# trees of the loop filters. A next state must reach its port 80 ps ahead
# of the register's edge.
$(LIVE_PATCH_DIR)/patch.v: PATCH_SYNTH_SCRIPT = $(LIVE_PATCH_SYNTH_SCRIPT)
$(LIVE_PATCH_DIR)/patch.v: PATCH_PERIOD_PS = 700
$(LIVE_PATCH_DIR)/patch.v: export PATCH_INPUT_DELAY_PS = 67
$(LIVE_PATCH_DIR)/patch.v: export PATCH_LATE_INPUTS = kp* ki* update_ready* write_seen*
$(LIVE_PATCH_DIR)/patch.v: export PATCH_LATE_DELAY_PS = 187
$(LIVE_PATCH_DIR)/patch.v: export PATCH_OUTPUT_DELAY_PS = 80

$(LIVE_PATCH_DIR)/patch.v: $(LIVE_SRC)/design.json $(call content,flow/12_live_patch.v $(LIVE_PATCH_SYNTH_SCRIPT))
	$(run_synth_live_patch)

$(LIVE_PATCH_DIR)/patch.tsv: $(LIVE_PATCH_DIR)/patch.v $(LIVE_NETLIST) $(call content,flow/eco_netlist.py)
	python3 flow/eco_netlist.py --patch $< --reference $(LIVE_NETLIST) --glue u_live_eco. \
		--move u_average0.=u_lock0.u_average. --move u_average1.=u_lock1.u_average. \
		--move u_state0.=u_lock0.u_state. --move u_state1.=u_lock1.u_state. --out $@

# Unit bench of the lock detector and its registers, in the change's copy
.PHONY: live-unit
live-unit: $(LIVE_SRC)/design.json
	$(MAKE) --no-print-directory -C $(LIVE_SRC) -f tests/unit/Makefile tru_lock

# The change's function checks, as CI runs them
.PHONY: signoff-live-design
signoff-live-design: $(LIVE_SRC)/design.json
	$(SIGNOFF) run $(LIVE_CONFIG) -j 8 --only lock,design,bench --out $(SIGNOFF_RUNS)/live_design

# The two ECO stages and the GDS
.PHONY: live live-gds
$(PNR_DIR)/$(LIVE_STAGE)_place.odb $(PNR_DIR)/$(LIVE_STAGE)_place.def $(PNR_DIR)/$(LIVE_STAGE)_scan_chains.txt &: \
		$(call content,flow/12_live_place.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(LIVE_START).odb $(LIVE_PATCH_DIR)/patch.tsv
	LIVE_START=$(LIVE_START) LIVE_PATCH=$(LIVE_PATCH_DIR)/patch.tsv $(PNR) -no_init -exit flow/12_live_place.tcl \
		> $(PNR_DIR)/$(LIVE_STAGE)_place.log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(LIVE_STAGE)_place.log; rm -f $(PNR_DIR)/$(LIVE_STAGE)_place.odb; exit 1; }
	@grep -h "^$(LIVE_STAGE)_place[ _:]" $(PNR_DIR)/$(LIVE_STAGE)_place.log | grep -v "_placed\|_repaired\|_recovered\|: unloaded \|: tap on \|: leaf "

$(PNR_DIR)/$(LIVE_STAGE).odb $(PNR_DIR)/$(LIVE_STAGE).def $(PNR_DIR)/$(LIVE_STAGE).v $(PNR_DIR)/$(LIVE_STAGE).spef &: \
		$(call content,flow/12_live.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(LIVE_STAGE)_place.odb
	$(PNR) -no_init -exit flow/12_live.tcl > $(PNR_DIR)/$(LIVE_STAGE).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(LIVE_STAGE).log; rm -f $(PNR_DIR)/$(LIVE_STAGE).odb; exit 1; }
	@grep -h "^clock check\|^$(LIVE_STAGE)[ _:]" $(PNR_DIR)/$(LIVE_STAGE).log

$(PNR_DIR)/$(LIVE_STAGE).gds: $(PNR_DIR)/$(LIVE_STAGE).def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ > $(PNR_DIR)/$(LIVE_STAGE).gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(LIVE_STAGE).gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(PNR_DIR)/$(LIVE_STAGE).gds.log

live: $(PNR_DIR)/$(LIVE_STAGE).odb
live-gds: $(PNR_DIR)/$(LIVE_STAGE).gds

# The floorplan and scan check holds the ECO's layout to the chains that it
# stitched
FLOORPLAN_CHAINS = $(PNR_DIR)/$(if $(filter $(LIVE_STAGE),$(FLOORPLAN_STAGE)),$(LIVE_STAGE)_,$(if $(filter 9_lock,$(FLOORPLAN_CHAIN_STAGE)),9_lock_,))scan_chains.txt

# Sign-off of the ECO's layout
.PHONY: signoff-live
signoff-live: $(PNR_DIR)/$(LIVE_STAGE).def $(PNR_DIR)/$(LIVE_STAGE).gds $(PNR_DIR)/$(LIVE_START).def $(LIVE_NETLIST)
	$(SIGNOFF) run $(LIVE_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/live $(SIGNOFF_FLAGS)

# The plan's rule for the reset values, on the periodic signal and on live
# traffic, in the change's model
.PHONY: live-model-check
live-model-check: $(LIVE_SRC)/design.json
	set -o pipefail; cd $(LIVE_SRC)/model && python3 loop_gains.py lock-seeds | tail -n 4

# The configuration's figures into runs/signoff.csv (make fast-signoff-record-live for the other grade)
.PHONY: signoff-record-live
signoff-record-live: $(PNR_DIR)/$(LIVE_STAGE).gds $(LIVE_NETLIST)
	$(SIGNOFF) run $(LIVE_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record_live
