# Physical flow of tru through detailed placement
# Each stage reads the stage before and writes $(PNR_DIR)/STAGE.odb, STAGE.def,
# STAGE.log, the SLVT share STAGE.vt_share.txt and the picture STAGE.png.

PNR ?= openroad
OPENROAD ?= openroad
PNR_DIR ?= build/pnr
SYNTH_NETLIST ?= build/synth/tru.v
FUNC_SDC ?= constraints/tru_func.sdc
SLVT_MAX_PCT ?= 28
export PNR_DIR SYNTH_NETLIST FUNC_SDC

GRADE_SETTINGS ?=
export GRADE_SETTINGS
PNR_SCRIPTS = flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_INPUTS)

# The stage's summary, then the SLVT share and a picture from the DEF, which
# the viewer can read where it cannot read the database. A failed stage
# loses its database, so that make runs it again.
define pnr_stage
$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def &: $(call content,flow/$(2) $(PNR_SCRIPTS)) $(3)
	@mkdir -p $(PNR_DIR)
	$(PNR) -no_init -exit flow/$(2) > $(PNR_DIR)/$(1).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(1).log; rm -f $(PNR_DIR)/$(1).odb; exit 1; }
	@grep -h "^$(1):\|^floorplan:\|^scan " $(PNR_DIR)/$(1).log
	@VT_INPUT=$(PNR_DIR)/$(1).def VT_REPORT=$(PNR_DIR)/$(1).vt_share.txt VT_SLVT_MAX=$(SLVT_MAX_PCT) \
		$(OPENROAD) -no_init -exit scripts/vt_share.tcl > $(PNR_DIR)/$(1).vt_share.log 2>&1; \
		status=$$$$?; grep -h "^vt share" $(PNR_DIR)/$(1).vt_share.log || tail -n 5 $(PNR_DIR)/$(1).vt_share.log; \
		if [ $$$$status -ne 0 ]; then rm -f $(PNR_DIR)/$(1).odb; exit 1; fi
	@QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=2000 PICTURE_DEF=$(PNR_DIR)/$(1).def PICTURE_PNG=$(PNR_DIR)/$(1).png \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/$(1).picture.log 2>&1 || \
		{ tail -n 5 $(PNR_DIR)/$(1).picture.log; rm -f $(PNR_DIR)/$(1).odb; exit 1; }
	@echo "$(1): picture $(PNR_DIR)/$(1).png"
endef

$(eval $(call pnr_stage,2_floorplan,2_floorplan.tcl,$(SYNTH_NETLIST) $(call content,$(FUNC_SDC))))
$(eval $(call pnr_stage,3_pdn,3_pdn.tcl,$(PNR_DIR)/2_floorplan.odb))
$(eval $(call pnr_stage,3_scan,3_scan_swap.tcl,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,4_gpl,4_global_place.tcl,$(PNR_DIR)/3_scan.odb))
$(eval $(call pnr_stage,4_stitch,4_scan_stitch.tcl,$(PNR_DIR)/4_gpl.odb))
$(eval $(call pnr_stage,4_dpl,4_detail_place.tcl,$(PNR_DIR)/4_stitch.odb))

.PHONY: floorplan pdn scan-swap global-place scan-stitch detail-place check-floorplan clean-pnr
floorplan: $(PNR_DIR)/2_floorplan.odb
pdn: $(PNR_DIR)/3_pdn.odb
scan-swap: $(PNR_DIR)/3_scan.odb
global-place: $(PNR_DIR)/4_gpl.odb
scan-stitch: $(PNR_DIR)/4_stitch.odb
detail-place: $(PNR_DIR)/4_dpl.odb

# Floorplan and scan targets on the placed design, or on a final layout
# (make check-floorplan FLOORPLAN_STAGE=8_eco). The chains are held to the
# list of the stitch, or to the lock-detect ECO's list on its layout and on
# the spare base and metal fix built on it.
FLOORPLAN_STAGE ?= 4_dpl
FLOORPLAN_CHAIN_STAGE = $(if $(filter $(SPARE_STAGE) $(METAL_STAGE),$(FLOORPLAN_STAGE)),$(SPARE_START),$(FLOORPLAN_STAGE))
FLOORPLAN_CHAINS = $(PNR_DIR)/$(if $(filter 9_lock,$(FLOORPLAN_CHAIN_STAGE)),9_lock_,)scan_chains.txt
check-floorplan: $(PNR_DIR)/$(FLOORPLAN_STAGE).def $(PNR_DIR)/2_floorplan.def scripts/check_floorplan.tcl
	@CHECK_DEF=$< FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def CHECK_CHAINS=$(FLOORPLAN_CHAINS) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.$(FLOORPLAN_STAGE).log 2>&1; \
		status=$$?; grep "FAIL\|passed" $(PNR_DIR)/check_floorplan.$(FLOORPLAN_STAGE).log || \
		tail -n 10 $(PNR_DIR)/check_floorplan.$(FLOORPLAN_STAGE).log; \
		exit $$status

# Each fault is planted in a copy of the placed DEF and must fail its item:
# a die 5.4 um wider than the frozen outline, and a sample macro turned so
# that its pins face west.
FLOORPLAN_FAULT_DIR = $(PNR_DIR)/faults
FLOORPLAN_FAULTS = outline:frozen macro:u_ingest0.u_ram_even.u_macro:orientation

.PHONY: check-floorplan-fails
check-floorplan-fails: $(PNR_DIR)/4_dpl.def $(PNR_DIR)/2_floorplan.def scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_FAULT_DIR); \
	status=0; \
	for item in $(FLOORPLAN_FAULTS); do \
		name=$${item%%:*}; copy=$(FLOORPLAN_FAULT_DIR)/$$name.def; \
		case $$name in \
			outline) sed 's/^DIEAREA ( 0 0 ) ( 155358 112320 ) ;$$/DIEAREA ( 0 0 ) ( 160758 112320 ) ;/' $< > $$copy ;; \
			macro) sed 's/^\(    - u_ingest0.u_ram_even.u_macro fakeram7_64x21 + FIXED ( [0-9]* [0-9]* )\) FN ;$$/\1 N ;/' $< > $$copy ;; \
		esac; \
		if cmp -s $< $$copy; then echo "check floorplan: the $$name fault was not planted"; status=1; continue; fi; \
		CHECK_DEF=$$copy FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
			$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/$$name.log 2>&1; \
		result=$$?; \
		line=$$(grep "FAIL $$item " $(FLOORPLAN_FAULT_DIR)/$$name.log); \
		if [ $$result -ne 0 ] && [ -n "$$line" ]; then \
			echo "$$line"; echo "check floorplan fails on the $$name copy, as it must"; \
		else \
			echo "check floorplan did not fail $$item on the $$name copy"; status=1; \
		fi; \
	done; \
	exit $$status

clean-pnr:
	rm -rf $(PNR_DIR)
