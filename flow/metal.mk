# LOCKCFG reset value of release 1.4, as a metal-only fix on each grade's
# spare base. make applies the lock-detect patches and then eco/metal/ to a
# copy under build/metal/src, where the change's bench runs and from which
# its RTL is synthesized. The stage 11_metal maps the fix's patch onto the
# spare base's spares.

METAL_STAGE = 11_metal
METAL_DIR = build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_NETLIST = $(METAL_SYNTH_DIR)/tru.v
METAL_PATCH_DIR = $(METAL_DIR)/patch
METAL_CONFIG ?= signoff/tru_metal.toml
METAL_REGISTER = u_ctrl.u_lock_regs.config_value

.PHONY: metal-copy metal-synth metal-patch metal metal-gds

# The change's copy: the frozen tree, the lock-detect patches, then the
# change's own
metal-copy: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) $(METAL_PATCHES) scripts/lock_copy.py)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r --parents $(LOCK_COPIED) $(METAL_SRC)/
	for patch in $(LOCK_PATCHES) $(METAL_PATCHES); do \
		patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/lock_copy.py $(METAL_SRC)

METAL_RTL_FILES = $(shell test -f $(METAL_SRC)/design.json && python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')

# Synthesis of the change's RTL, against which both grades' fixes are proved
metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): $(METAL_SRC)/design.json $(call content,$(CHANGE_SYNTH_SDC) $(SYNTH_SCRIPT))
	$(MAKE) --no-print-directory metal-synth-run $(CHANGE_SYNTH_VARS) SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)"

.PHONY: metal-synth-run
metal-synth-run: SYNTH_DIR = $(METAL_SYNTH_DIR)
metal-synth-run: RTL_FILES = $(METAL_RTL_FILES)
metal-synth-run:
	$(run_synth)

# The fix's patch: the reset values of LOCKCFG before and after, read from
# the two copies' RTL, and the patch logic on the spares' types
METAL_RESET = python3 -c 'import re, sys; print(re.search(r"config_value <= 16.h([0-9A-Fa-f]+);", open(sys.argv[1]).read()).group(1))'
METAL_PATCH_CELLS = $(foreach cell,INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AO22x1,$(cell)_ASAP7_75t_R)

metal-patch: $(METAL_PATCH_DIR)/patch.tsv

$(METAL_PATCH_DIR)/patch.v: $(LOCK_SRC)/design.json $(METAL_SRC)/design.json $(call content,flow/11_metal_patch.v $(METAL_PATCH_SYNTH_SCRIPT))
	$(run_synth_metal_patch)

$(METAL_PATCH_DIR)/patch.tsv: $(METAL_PATCH_DIR)/patch.v $(call content,flow/metal_patch.py)
	python3 flow/metal_patch.py --patch $< --out $@

# The stage and its GDS
$(PNR_DIR)/$(METAL_STAGE).odb $(PNR_DIR)/$(METAL_STAGE).def $(PNR_DIR)/$(METAL_STAGE).v $(PNR_DIR)/$(METAL_STAGE).spef &: \
		$(call content,flow/11_metal.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(SPARE_STAGE).odb $(METAL_PATCH_DIR)/patch.tsv
	METAL_START=$(SPARE_STAGE) METAL_PATCH=$(METAL_PATCH_DIR)/patch.tsv METAL_REGISTER=$(METAL_REGISTER) \
		$(PNR) -no_init -exit flow/11_metal.tcl > $(PNR_DIR)/$(METAL_STAGE).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(METAL_STAGE).log; rm -f $(PNR_DIR)/$(METAL_STAGE).odb; exit 1; }
	@grep -h "^clock check\|^$(METAL_STAGE)[ _:]" $(PNR_DIR)/$(METAL_STAGE).log

$(PNR_DIR)/$(METAL_STAGE).gds: $(PNR_DIR)/$(METAL_STAGE).def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ > $(PNR_DIR)/$(METAL_STAGE).gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(METAL_STAGE).gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(PNR_DIR)/$(METAL_STAGE).gds.log

metal: $(PNR_DIR)/$(METAL_STAGE).odb
metal-gds: $(PNR_DIR)/$(METAL_STAGE).gds

# Spare table of a layout, for the hand-off
SPARE_TABLE_STAGE ?= $(METAL_STAGE)
.PHONY: spare-table
spare-table: $(PNR_DIR)/$(SPARE_TABLE_STAGE).def
	@mkdir -p $(OWN_DIR)/$(SPARE_TABLE_STAGE)
	@python3 flow/spare_table.py --def $< --out $(OWN_DIR)/$(SPARE_TABLE_STAGE)/spares.tsv

# The change's function checks, as CI runs them
.PHONY: signoff-metal-design
signoff-metal-design: $(METAL_SRC)/design.json
	$(SIGNOFF) run $(METAL_CONFIG) -j 8 --only lock,design,bench --out $(SIGNOFF_RUNS)/metal_design

# Unit bench of the lock detector and its registers, in the change's copy
.PHONY: metal-unit
metal-unit: $(METAL_SRC)/design.json
	$(MAKE) --no-print-directory -C $(METAL_SRC) -f tests/unit/Makefile tru_lock

# The changed registers' slack on the spare base, before the fix
.PHONY: metal-start-timing
metal-start-timing: $(PNR_DIR)/$(SPARE_STAGE).odb $(PNR_DIR)/$(SPARE_STAGE).spef $(METAL_PATCH_DIR)/patch.tsv
	@METAL_START_TIMING=1 METAL_START=$(SPARE_STAGE) METAL_PATCH=$(METAL_PATCH_DIR)/patch.tsv METAL_REGISTER=$(METAL_REGISTER) \
		$(PNR) -no_init -exit flow/11_metal.tcl > $(PNR_DIR)/$(METAL_STAGE)_start_timing.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(METAL_STAGE)_start_timing.log; exit 1; }
	@grep "^$(METAL_STAGE)_start:" $(PNR_DIR)/$(METAL_STAGE)_start_timing.log

# Sign-off of the spare base and the metal fix, and their figures into
# runs/signoff.csv
.PHONY: signoff-spare signoff-metal signoff-record-spare
signoff-spare: $(PNR_DIR)/$(SPARE_STAGE).def $(PNR_DIR)/$(SPARE_STAGE).gds $(PNR_DIR)/$(SPARE_START).def
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/spare $(SIGNOFF_FLAGS)

signoff-metal: $(PNR_DIR)/$(METAL_STAGE).def $(PNR_DIR)/$(METAL_STAGE).gds $(PNR_DIR)/$(SPARE_STAGE).def $(METAL_NETLIST)
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/metal $(SIGNOFF_FLAGS)

signoff-record-spare: $(PNR_DIR)/$(SPARE_STAGE).gds $(PNR_DIR)/$(METAL_STAGE).gds $(METAL_NETLIST)
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record_spare
	$(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record_metal
