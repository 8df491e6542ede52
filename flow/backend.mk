# Back end: clock tree, repair, routing, fill, final files and GDS
#
# Each stage reads $(PNR_DIR)/PREVIOUS.odb and writes $(PNR_DIR)/STAGE.odb,
# STAGE.def and STAGE.log. The place-and-route tool is $(PNR) from
# tools/tools.mk, which may also set CTS_ARGS and the hooks PRE_CTS_TCL and
# PRE_GLOBAL_ROUTE_TCL for options of its own.

PYTHON_EXE ?= python3
export CTS_ARGS PRE_CTS_TCL PRE_GLOBAL_ROUTE_TCL

BACKEND_COMMON = flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) scripts/clock_check.tcl $(FUNC_SDC) $(COMMON_SDC)

# One stage and the summary lines of its log. A failed stage loses its
# database, so that make runs it again.
define backend_stage
$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def &: $(call content,flow/$(2) $(BACKEND_COMMON)) $(PNR_DIR)/$(3).odb
	$(PNR) -no_init -exit flow/$(2) > $(PNR_DIR)/$(1).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(1).log; rm -f $(PNR_DIR)/$(1).odb; exit 1; }
	@grep -h "^clock check\|^$(1)[ :]" $(PNR_DIR)/$(1).log
endef

$(eval $(call backend_stage,5_cts,5_cts.tcl,4_dpl))
$(eval $(call backend_stage,5_repair,5_repair.tcl,5_cts))
$(eval $(call backend_stage,6_grt,6_global_route.tcl,5_repair))
$(eval $(call backend_stage,6_drt,6_detail_route.tcl,6_grt))
$(eval $(call backend_stage,6_fill,6_fill.tcl,6_drt))
$(eval $(call backend_stage,7_final,7_final.tcl,6_fill))

$(PNR_DIR)/7_final.v $(PNR_DIR)/7_final.spef: $(PNR_DIR)/7_final.odb
	@test -f $@

$(PNR_DIR)/7_final.gds: $(PNR_DIR)/7_final.def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ > $(PNR_DIR)/7_final.gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/7_final.gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(PNR_DIR)/7_final.gds.log

# Vt recovery ECO on the closed database, and its GDS
$(PNR_DIR)/$(ECO_STAGE).odb $(PNR_DIR)/$(ECO_STAGE).def $(PNR_DIR)/$(ECO_STAGE).v $(PNR_DIR)/$(ECO_STAGE).spef &: \
		$(call content,flow/8_eco.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(FINAL_STAGE).odb $(PNR_DIR)/$(FINAL_STAGE).spef
	ECO_START=$(FINAL_STAGE) $(PNR) -no_init -exit flow/8_eco.tcl > $(PNR_DIR)/$(ECO_STAGE).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(ECO_STAGE).log; rm -f $(PNR_DIR)/$(ECO_STAGE).odb; exit 1; }
	@grep -h "^clock check\|^$(ECO_STAGE)[ _:]" $(PNR_DIR)/$(ECO_STAGE).log

$(PNR_DIR)/$(ECO_STAGE).gds: $(PNR_DIR)/$(ECO_STAGE).def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ > $(PNR_DIR)/$(ECO_STAGE).gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(ECO_STAGE).gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(PNR_DIR)/$(ECO_STAGE).gds.log

.PHONY: eco eco-gds
eco: $(PNR_DIR)/$(ECO_STAGE).odb
eco-gds: $(PNR_DIR)/$(ECO_STAGE).gds

.PHONY: cts route final gds backend
cts: $(PNR_DIR)/5_repair.odb
route: $(PNR_DIR)/6_drt.odb
final: $(PNR_DIR)/7_final.odb
gds: $(PNR_DIR)/7_final.gds
backend: gds

# Own clock measurement on a stage's layout, in each mode
CLOCK_CHECK_STAGE ?= $(OWN_STAGE)
.PHONY: check-clocks check-clocks-fails
check-clocks: $(PNR_DIR)/$(CLOCK_CHECK_STAGE).odb
	@status=0; \
	for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
		log=$(PNR_DIR)/$(CLOCK_CHECK_STAGE).clock_check.$$(basename $$sdc .sdc).log; \
		CLOCK_CHECK_LAYOUT=$< CLOCK_CHECK_SDC=$$sdc $(PNR) -no_init -exit scripts/clock_check.tcl > $$log 2>&1 || status=1; \
		echo "$$sdc:"; grep "^clock check" $$log || { tail -5 $$log; status=1; }; \
	done; \
	exit $$status

# The check must fail on a copy of the final layout with three delay cells
# ahead of one register's clock pin
CLOCK_FAULT_DIR = $(PNR_DIR)/faults
CLOCK_FAULT_SINK = u_ctrl.gain_ki1[1]$$_DFFE_PP_
check-clocks-fails: $(PNR_DIR)/$(FINAL_STAGE).odb tests/faults/clock_delay.tcl
	@mkdir -p $(CLOCK_FAULT_DIR)
	@FAULT_INPUT=$< FAULT_OUTPUT=$(CLOCK_FAULT_DIR)/clock_delay.odb FAULT_SINK='$(CLOCK_FAULT_SINK)' \
		$(PNR) -no_init -exit tests/faults/clock_delay.tcl > $(CLOCK_FAULT_DIR)/clock_delay.log 2>&1 || \
		{ tail -n 5 $(CLOCK_FAULT_DIR)/clock_delay.log; exit 1; }
	@grep "^clock fault" $(CLOCK_FAULT_DIR)/clock_delay.log
	@log=$(CLOCK_FAULT_DIR)/clock_delay.clock_check.log; \
	if CLOCK_CHECK_LAYOUT=$(CLOCK_FAULT_DIR)/clock_delay.odb $(PNR) -no_init -exit scripts/clock_check.tcl > $$log 2>&1; then \
		grep "^clock check" $$log; echo "clock check passed the copy with a delayed clock pin"; exit 1; \
	fi; \
	grep "^clock check" $$log; \
	if grep -q "^clock check clock_delay ss: FAIL, insertion" $$log; then \
		echo "clock check fails on the delayed copy, as it must"; \
	else \
		echo "clock check failed on the delayed copy, but not on insertion or skew"; exit 1; \
	fi

# Sign-off of the final layout
.PHONY: signoff-final
signoff-final: $(PNR_DIR)/$(FINAL_STAGE).def $(PNR_DIR)/$(FINAL_STAGE).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 -D layout=$(FINAL_STAGE) --out $(SIGNOFF_RUNS)/final

.PHONY: clean-backend
clean-backend:
	rm -f $(foreach stage,5_cts 5_repair 6_grt 6_drt 6_fill 7_final 8_eco,$(PNR_DIR)/$(stage).* $(PNR_DIR)/$(stage)_*.rpt)

# Layout picture of the database handed over for the README, small enough
# to commit
PICTURE_STAGE = 12_live
PICTURE_FILE = doc/img/layout.png
.PHONY: picture
picture: $(PNR_DIR)/$(PICTURE_STAGE).def
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=600 PICTURE_DEF=$< PICTURE_PNG=$(PICTURE_FILE) \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/$(PICTURE_STAGE).picture.log 2>&1 || \
		{ tail -n 5 $(PNR_DIR)/$(PICTURE_STAGE).picture.log; exit 1; }
