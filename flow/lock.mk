# Lock-detect change of release 1.2, as a functional ECO on the Vt-recovered
# database. The frozen sources stay as they are. make applies eco/*.patch to
# a copy under build/lock/src, where the patched testbench runs and from which
# the patched RTL is synthesized, and the stages 9_lock_place and 9_lock
# implement the change on $(ECO_STAGE).

LOCK_STAGE = 9_lock
LOCK_DIR = build/lock
LOCK_SRC = $(LOCK_DIR)/src
LOCK_PATCHES = $(sort $(wildcard eco/*.patch))
# A copy holds what its bench, model, unit benches and synthesis read, and
# depends on those files alone, so that a new file elsewhere under tests/ (a
# planted fault, say) leaves the copies and every stage after them as built
LOCK_COPIED = rtl model tb tests/cases tests/unit tests/gen_cases.py design.json
LOCK_FROZEN := $(shell git ls-files $(LOCK_COPIED) 2>/dev/null)
LOCK_SYNTH_DIR = $(LOCK_DIR)/synth
LOCK_NETLIST = $(LOCK_SYNTH_DIR)/tru.v
LOCK_PATCH_DIR = $(LOCK_DIR)/patch
LOCK_PATCH_RTL = flow/9_lock_patch.v $(addprefix $(LOCK_SRC)/rtl/,tru_lock_regs.v tru_lock_detect.v tru_event_counter.v)
LOCK_CONFIG = signoff/tru_lock.toml
SIGNOFF_LOCK_DIR = $(SIGNOFF_RUNS)/lock

.PHONY: lock-copy lock-synth lock-patch lock lock-gds

# The patched copy, its design.json pointing into the copy
lock-copy: $(LOCK_SRC)/design.json

$(LOCK_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) scripts/lock_copy.py)
	rm -rf $(LOCK_SRC)
	mkdir -p $(LOCK_SRC)
	cp -r --parents $(LOCK_COPIED) $(LOCK_SRC)/
	for patch in $(LOCK_PATCHES); do \
		patch -d $(LOCK_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/lock_copy.py $(LOCK_SRC)

LOCK_RTL_FILES = $(shell test -f $(LOCK_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(LOCK_SRC)/design.json"))["files"]))')

# Synthesis of the patched RTL: the netlist that the ECO is proved against
lock-synth: $(LOCK_NETLIST)

$(LOCK_NETLIST): $(LOCK_SRC)/design.json $(call content,$(CHANGE_SYNTH_SDC) $(SYNTH_SCRIPT))
	$(MAKE) --no-print-directory lock-synth-run $(CHANGE_SYNTH_VARS) SYNTH_DIR=$(LOCK_SYNTH_DIR) RTL_FILES="$(LOCK_RTL_FILES)"

.PHONY: lock-synth-run
lock-synth-run: SYNTH_DIR = $(LOCK_SYNTH_DIR)
lock-synth-run: RTL_FILES = $(LOCK_RTL_FILES)
lock-synth-run:
	$(run_synth)

# The patch logic alone, and its cells as a table in the names of the patched design
lock-patch: $(LOCK_PATCH_DIR)/patch.tsv

$(LOCK_PATCH_DIR)/patch.v: $(LOCK_SRC)/design.json $(call content,flow/9_lock_patch.v $(PATCH_SYNTH_SCRIPT))
	$(run_synth_patch)

$(LOCK_PATCH_DIR)/patch.tsv: $(LOCK_PATCH_DIR)/patch.v $(LOCK_NETLIST) $(call content,flow/eco_netlist.py)
	python3 flow/eco_netlist.py --patch $< --reference $(LOCK_NETLIST) --glue u_lock_eco. \
		--move u_lock_regs.=u_ctrl.u_lock_regs. --move u_lock0.=u_lock0. --move u_lock1.=u_lock1. --out $@

# The two ECO stages and the GDS
$(PNR_DIR)/$(LOCK_STAGE)_place.odb $(PNR_DIR)/$(LOCK_STAGE)_place.def $(PNR_DIR)/$(LOCK_STAGE)_scan_chains.txt &: \
		$(call content,flow/9_lock_place.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(ECO_STAGE).odb $(LOCK_PATCH_DIR)/patch.tsv
	LOCK_START=$(ECO_STAGE) LOCK_PATCH=$(LOCK_PATCH_DIR)/patch.tsv $(PNR) -no_init -exit flow/9_lock_place.tcl \
		> $(PNR_DIR)/$(LOCK_STAGE)_place.log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(LOCK_STAGE)_place.log; rm -f $(PNR_DIR)/$(LOCK_STAGE)_place.odb; exit 1; }
	@grep -h "^$(LOCK_STAGE)_place[ _:]" $(PNR_DIR)/$(LOCK_STAGE)_place.log | grep -v "_placed\|_repaired\|_recovered"

$(PNR_DIR)/$(LOCK_STAGE).odb $(PNR_DIR)/$(LOCK_STAGE).def $(PNR_DIR)/$(LOCK_STAGE).v $(PNR_DIR)/$(LOCK_STAGE).spef &: \
		$(call content,flow/9_lock.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(LOCK_STAGE)_place.odb
	$(PNR) -no_init -exit flow/9_lock.tcl > $(PNR_DIR)/$(LOCK_STAGE).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(LOCK_STAGE).log; rm -f $(PNR_DIR)/$(LOCK_STAGE).odb; exit 1; }
	@grep -h "^clock check\|^$(LOCK_STAGE)[ _:]" $(PNR_DIR)/$(LOCK_STAGE).log

$(PNR_DIR)/$(LOCK_STAGE).gds: $(PNR_DIR)/$(LOCK_STAGE).def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ > $(PNR_DIR)/$(LOCK_STAGE).gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(LOCK_STAGE).gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(PNR_DIR)/$(LOCK_STAGE).gds.log

lock: $(PNR_DIR)/$(LOCK_STAGE).odb
lock-gds: $(PNR_DIR)/$(LOCK_STAGE).gds

# The patched design's function checks, as CI runs them
.PHONY: signoff-lock-design signoff-lock
signoff-lock-design: $(LOCK_SRC)/design.json
	$(SIGNOFF) run $(LOCK_CONFIG) -j 8 --only lock,design,bench --out $(SIGNOFF_RUNS)/lock_design

signoff-lock: $(PNR_DIR)/$(LOCK_STAGE).def $(PNR_DIR)/$(LOCK_STAGE).gds $(LOCK_NETLIST) $(PNR_DIR)/$(ECO_STAGE).def
	$(SIGNOFF) run $(LOCK_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LOCK_DIR) $(SIGNOFF_FLAGS)

# Picture of the change area for the run record, small enough to commit
LOCK_PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach ram,fakeram7_64x21 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(ram).lef)
.PHONY: lock-picture
lock-picture: $(PNR_DIR)/$(LOCK_STAGE).def
	python3 flow/lock_picture.py --def $< $(addprefix --lef ,$(LOCK_PICTURE_LEFS)) \
		--area 20 68 60 112 --scale 20 --out runs/img/lock_area.png

# Unit bench of the lock detector and its registers, in the patched copy
.PHONY: lock-unit
lock-unit: $(LOCK_SRC)/design.json
	$(MAKE) --no-print-directory -C $(LOCK_SRC) -f tests/unit/Makefile tru_lock
