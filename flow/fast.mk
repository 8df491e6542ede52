# 1.2 GHz speed grade of release 1.2's function
#
# The grade implements the patched RTL that make lock-copy builds (the frozen
# RTL with the lock-detect change) at 833 ps, at the 1.0625 GHz grade's
# outline and pin positions. It builds under build/fast with its own SDC and
# flow settings, so the 1.0625 GHz grade's databases are never touched:
# make fast-TARGET runs any target of this Makefile for the grade, for
# example make fast-synth, fast-place, fast-gds or fast-eco-gds.

FAST_DIR = build/fast
FAST_PNR_DIR = $(FAST_DIR)/pnr
FAST_SYNTH_DIR = $(FAST_DIR)/synth
FAST_CONFIG = signoff/tru_fast.toml
FAST_ECO_CONFIG = signoff/tru_fast_eco.toml
FAST_SYNTH_VT ?= RVT LVT SLVT

# The database handed over, the averaged detector's ECO on the metal fix
# of the spare base, which the spare stage builds on the Vt recovery ECO
FAST_VIEWS_STAGE = 12_live
FAST_SPARE_START = 8_eco

# Port budgets (ps) for the views check, as the grade's constraints set them
FAST_PORT_BUDGETS = smp0_* 377 smp1_* 377 dec_* 417 cfg_valid 456 cfg_data* 456 sts_ready 456 \
	spec_* 417 cfg_ready 456 sts_valid 456 sts_data* 456 scan_in* 417 scan_out* 417

# The 1.0625 GHz grade's layout handed over, whose outline and pins the
# grade keeps
FAST_REFERENCE_DEF = $(PNR_DIR)/$(LOCK_STAGE).def

FAST_VARS = PNR_DIR=$(FAST_PNR_DIR) SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_NETLIST=$(FAST_SYNTH_DIR)/tru.v \
	FUNC_SDC=constraints/tru_fast_func.sdc SHIFT_SDC=constraints/tru_fast_shift.sdc \
	COMMON_SDC=constraints/tru_fast_common.sdc GRADE_SETTINGS=flow/settings_fast.tcl GRADE_INPUTS=flow/pins.tsv \
	SYNTH_VT="$(FAST_SYNTH_VT)" EQUIV_DIR=$(FAST_DIR)/equiv OWN_DIR=$(FAST_DIR)/own \
	SIGNOFF_CONFIG=$(FAST_CONFIG) SIGNOFF_ECO_CONFIG=$(FAST_ECO_CONFIG) SIGNOFF_RUNS=$(FAST_DIR)/signoff_runs \
	VIEWS_DIR=$(FAST_DIR)/views VIEWS_CHECK_DIR=$(FAST_DIR)/views_check VIEWS_STAGE=$(FAST_VIEWS_STAGE) \
	PAIR_DIR=$(FAST_DIR)/pair BENCH_DIR=$(FAST_DIR)/bench GRADE=fast \
	VIEWS_CLOCK_PERIOD=833 VIEWS_PORT_BUDGETS="$(FAST_PORT_BUDGETS)" \
	PICTURE_STAGE=$(FAST_VIEWS_STAGE) PICTURE_FILE=doc/img/layout_fast.png \
	SPARE_START=$(FAST_SPARE_START) SPARE_CONFIG=signoff/tru_fast_spare.toml \
	METAL_CONFIG=signoff/tru_fast_metal.toml LIVE_CONFIG=signoff/tru_fast_live.toml

fast-%: $(LOCK_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory $(FAST_VARS) RTL_FILES="$(LOCK_RTL_FILES)" $*
