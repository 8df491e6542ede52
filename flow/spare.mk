# Spare cells of release 1.4: the stage 10_spare adds them to the database
# handed over ($(SPARE_START): 9_lock, or the 1.2 GHz grade's 8_eco)

SPARE_STAGE = 10_spare
SPARE_START ?= $(LOCK_STAGE)
SPARE_CONFIG ?= signoff/tru_spare.toml

$(PNR_DIR)/$(SPARE_STAGE).odb $(PNR_DIR)/$(SPARE_STAGE).def $(PNR_DIR)/$(SPARE_STAGE).v $(PNR_DIR)/$(SPARE_STAGE).spef &: \
		$(call content,flow/10_spare.tcl flow/settings_spare.tcl $(BACKEND_COMMON)) $(PNR_DIR)/$(SPARE_START).odb
	SPARE_START=$(SPARE_START) $(PNR) -no_init -exit flow/10_spare.tcl > $(PNR_DIR)/$(SPARE_STAGE).log 2>&1 || \
		{ tail -n 30 $(PNR_DIR)/$(SPARE_STAGE).log; rm -f $(PNR_DIR)/$(SPARE_STAGE).odb; exit 1; }
	@grep -h "^clock check\|^$(SPARE_STAGE)[ _:]" $(PNR_DIR)/$(SPARE_STAGE).log

$(PNR_DIR)/$(SPARE_STAGE).gds: $(PNR_DIR)/$(SPARE_STAGE).def $(call content,flow/gds.py)
	$(PYTHON_EXE) flow/gds.py --def $< --out $@ > $(PNR_DIR)/$(SPARE_STAGE).gds.log 2>&1 || \
		{ tail -n 20 $(PNR_DIR)/$(SPARE_STAGE).gds.log; rm -f $@; exit 1; }
	@grep "^gds:" $(PNR_DIR)/$(SPARE_STAGE).gds.log

.PHONY: spare spare-gds
spare: $(PNR_DIR)/$(SPARE_STAGE).odb
spare-gds: $(PNR_DIR)/$(SPARE_STAGE).gds

# Two spare flip-flops come loose in a copy of the spare base: one's scan
# enable leaves the tie net, so it is a scan flop on no chain, and the
# other's clock pin. The floorplan and scan check must fail both, and the
# scan view the first.
SPARE_FAULT_DIR = $(PNR_DIR)/faults/spare
SPARE_FAULT_STAGE ?= $(SPARE_STAGE)
SPARE_FAULT_CHAINS ?= $(PNR_DIR)/$(if $(filter 9_lock,$(SPARE_START)),9_lock_,)scan_chains.txt
.PHONY: spare-tie-fails
spare-tie-fails: $(PNR_DIR)/$(SPARE_FAULT_STAGE).def $(PNR_DIR)/2_floorplan.def scripts/check_floorplan.tcl flow/views_scan.tcl
	@mkdir -p $(SPARE_FAULT_DIR)
	@sed 's/ ( spare_g00_sdfhx1_0 SE )//; s/ ( spare_g00_sdfhx1_1 CLK )//' $< > $(SPARE_FAULT_DIR)/layout.def
	@if cmp -s $< $(SPARE_FAULT_DIR)/layout.def; then echo "spare fault: not planted"; exit 1; fi
	@outcome=0; \
	CHECK_DEF=$(SPARE_FAULT_DIR)/layout.def FLOORPLAN_DEF=$(PNR_DIR)/2_floorplan.def \
		CHECK_CHAINS=$(SPARE_FAULT_CHAINS) \
		$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(SPARE_FAULT_DIR)/check_floorplan.log 2>&1; \
	result=$$?; grep "FAIL scan:spares\|FAIL scan:coverage" $(SPARE_FAULT_DIR)/check_floorplan.log; \
	if [ $$result -ne 0 ] && grep -q "FAIL scan:spares" $(SPARE_FAULT_DIR)/check_floorplan.log \
			&& grep -q "FAIL scan:coverage" $(SPARE_FAULT_DIR)/check_floorplan.log; then \
		echo "check floorplan fails on both loose spares, as it must"; \
	else \
		echo "check floorplan did not fail scan:spares and scan:coverage on the loose spares"; outcome=1; \
	fi; \
	if ( $(call scan_view_run,$(SPARE_FAULT_DIR)/layout.def,$(SPARE_FAULT_DIR)/view,$(SPARE_FAULT_DIR)/scan_view.log) ) > /dev/null; then \
		echo "scan view passed the loose spare"; outcome=1; \
	elif grep -q "scan flops are on no chain, the first being spare_g00_sdfhx1_0" $(SPARE_FAULT_DIR)/scan_view.log; then \
		echo "scan view fails on the loose spare, as it must"; \
	else \
		echo "scan view failed on the loose spare, but not for the spare"; outcome=1; \
	fi; \
	exit $$outcome

# A working register, on a chain and in use, gets its clock pin on a spare
# group's tie net in a copy of the spare base. The clock check leaves the
# spares' tied clock pins out, and must still fail this one as unclocked.
SPARE_CLOCK_SINK = u_ctrl.gain_ki1[1]$$_DFFE_PP_
SPARE_CLOCK_TIE = spare_g00_tielox1_0
.PHONY: spare-clock-tie-fails
spare-clock-tie-fails: $(PNR_DIR)/$(SPARE_FAULT_STAGE).odb scripts/clock_tie_fault.tcl scripts/clock_check.tcl
	@mkdir -p $(SPARE_FAULT_DIR)
	@grep -qxF '$(SPARE_CLOCK_SINK)' $(SPARE_FAULT_CHAINS) || \
		{ echo 'spare clock fault: $(SPARE_CLOCK_SINK) is on no scan chain'; exit 1; }
	@FAULT_INPUT=$< FAULT_OUTPUT=$(SPARE_FAULT_DIR)/clock_tie.odb FAULT_SINK='$(SPARE_CLOCK_SINK)' FAULT_TIE=$(SPARE_CLOCK_TIE) \
		$(PNR) -no_init -exit scripts/clock_tie_fault.tcl > $(SPARE_FAULT_DIR)/clock_tie.log 2>&1 || \
		{ tail -n 5 $(SPARE_FAULT_DIR)/clock_tie.log; exit 1; }
	@grep "^clock tie fault" $(SPARE_FAULT_DIR)/clock_tie.log
	@log=$(SPARE_FAULT_DIR)/clock_tie.clock_check.log; \
	if CLOCK_CHECK_LAYOUT=$(SPARE_FAULT_DIR)/clock_tie.odb $(PNR) -no_init -exit scripts/clock_check.tcl > $$log 2>&1; then \
		grep "^clock check" $$log; echo "clock check passed the copy with a working register's clock tied low"; exit 1; \
	fi; \
	grep "^clock check" $$log; \
	if grep -F 'clock check clock_tie ss: FAIL, 1 of ' $$log | grep -qF 'sinks get no clock, first $(SPARE_CLOCK_SINK)/CLK'; then \
		echo "clock check fails on the tied working register, as it must"; \
	else \
		echo "clock check failed on the copy, but not on the tied working register alone"; exit 1; \
	fi

# Picture of the spare groups over the whole die, small enough to commit
.PHONY: spare-picture
spare-picture: $(PNR_DIR)/$(SPARE_STAGE).def
	python3 flow/lock_picture.py --def $< $(addprefix --lef ,$(LOCK_PICTURE_LEFS)) --new '^spare_' --grow 1 \
		--area 0 0 155.358 112.32 --scale 5 --out runs/img/spare_groups.png
