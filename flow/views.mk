# Hand-off views of tru and their check as the modem top reads them

VIEWS_STAGE ?= 12_live
VIEWS_DIR = build/views
VIEWS_CHECK_DIR = build/views_check
VIEWS_CORNERS = ss ff

# A layout with spare cells hands over their table too
VIEWS_SPARES ?= $(filter 10_spare 11_metal 12_live,$(VIEWS_STAGE))

# The stage's files are named by absolute path, which no rule of the back end
# matches, so make compares their dates but never reruns the layout for a view.
VIEWS_SOURCE = $(abspath $(PNR_DIR))/$(VIEWS_STAGE)
VIEWS_SCRIPTS = flow/common.tcl flow/settings.tcl flow/views_common.tcl

# The stage's name, rewritten only when VIEWS_STAGE changes. Dates alone
# would keep the views of a newer stage when an older one is asked for.
VIEWS_STAMP = $(VIEWS_DIR)/stage

VIEW_FILES = tru.gds tru.v tru.lef $(foreach corner,$(VIEWS_CORNERS),tru_$(corner).lib tru_$(corner).spef \
	tru_func_$(corner).sdc tru_shift_$(corner).sdc tru_model_$(corner).sdc) tru.scandef tru_scan_chains.tsv \
	$(if $(VIEWS_SPARES),tru_spares.tsv)

.PHONY: views views-latency views-stage check-views check-views-fails

views: $(VIEWS_DIR)/manifest.txt views-latency

# One OpenROAD run of script $(1) with extra environment $(2), logged as $(3)
define views_run
@mkdir -p $(VIEWS_DIR)/log
@start=$$(date +%s); \
VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_SOURCE).def $(2) $(OPENROAD) -no_init -exit $(1) \
	> $(VIEWS_DIR)/log/$(3).log 2>&1 || { tail -n 20 $(VIEWS_DIR)/log/$(3).log; rm -f $@; exit 1; }; \
echo "views: $(3) in $$(( $$(date +%s) - start )) s"
endef

$(VIEWS_STAMP): views-stage
	@mkdir -p $(VIEWS_DIR)
	@echo $(VIEWS_STAGE) | cmp -s - $@ || echo $(VIEWS_STAGE) > $@

# Copies
$(VIEWS_DIR)/tru.gds: $(VIEWS_SOURCE).gds $(VIEWS_STAMP)
	cp $< $@

$(VIEWS_DIR)/tru.v: $(VIEWS_SOURCE).v $(VIEWS_STAMP)
	cp $< $@

# Abstract and parasitics
$(VIEWS_DIR)/tru.lef: $(VIEWS_SOURCE).def $(VIEWS_STAMP) $(call content,flow/views_lef.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_lef.tcl,,lef)

$(VIEWS_DIR)/tru_ss.spef $(VIEWS_DIR)/tru_ff.spef &: $(VIEWS_SOURCE).def $(VIEWS_STAMP) \
		$(call content,flow/views_spef.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_spef.tcl,,spef)

# Flat SDC of each mode at each corner. The func session also writes the
# timing models' SDC (flow/views_sdc.tcl says how it differs).
$(VIEWS_DIR)/tru_func_%.sdc $(VIEWS_DIR)/tru_model_%.sdc: $(VIEWS_DIR)/tru_%.spef $(VIEWS_SOURCE).def \
		$(call content,$(FUNC_SDC) $(COMMON_SDC) flow/views_sdc.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_sdc.tcl,VIEWS_CORNER=$* VIEWS_MODE=func,sdc_func_$*)

$(VIEWS_DIR)/tru_shift_%.sdc: $(VIEWS_DIR)/tru_%.spef $(VIEWS_SOURCE).def \
		$(call content,$(SHIFT_SDC) $(COMMON_SDC) flow/views_sdc.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_sdc.tcl,VIEWS_CORNER=$* VIEWS_MODE=shift,sdc_shift_$*)

# Timing models, one session a corner with that corner's libraries only
$(VIEWS_DIR)/tru_%.lib: $(VIEWS_DIR)/tru_%.spef $(VIEWS_DIR)/tru_model_%.sdc $(VIEWS_SOURCE).def \
		$(call content,flow/views_liberty.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_liberty.tcl,VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(VIEWS_DIR)/tru_model_$*.sdc,liberty_$*)

# Scan chains traced in the layout, as SCANDEF and as a table
$(VIEWS_DIR)/tru.scandef $(VIEWS_DIR)/tru_scan_chains.tsv &: $(VIEWS_SOURCE).def $(VIEWS_STAMP) \
		$(call content,flow/views_scan.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_scan.tcl,,scan)

# The same generator on layout $(1) into folder $(2), logged to $(3), for
# the own checks of other stages and for its fault
define scan_view_run
mkdir -p $(2); \
start=$$(date +%s); \
VIEWS_DIR=$(2) VIEWS_LAYOUT=$(abspath $(1)) $(OPENROAD) -no_init -exit flow/views_scan.tcl > $(3) 2>&1; \
status=$$?; \
grep "^scan view" $(3) || tail -n 20 $(3); \
echo "scan view: $(notdir $(1)) in $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ]
endef

# The view that make scan-shift reads (scripts/netlist_sim.mk)
.PHONY: scan-view scan-view-fails
scan-view: $(SCAN_VIEW) $(SCAN_TABLE)

# The generator must stop on a copy of the views' layout in which one flop
# of chain 3 has lost its scan input, and write no view
SCAN_VIEW_FAULT_DIR = $(OWN_DIR)/scan_view_fault

scan-view-fails: $(VIEWS_SOURCE).def $(VIEWS_DIR)/tru.scandef flow/views_scan.tcl tests/scan/mutate.py
	@mkdir -p $(SCAN_VIEW_FAULT_DIR)
	@rm -f $(SCAN_VIEW_FAULT_DIR)/tru.scandef $(SCAN_VIEW_FAULT_DIR)/tru_scan_chains.tsv
	@$(PYTHON_EXE) tests/scan/mutate.py unhook --layout $(VIEWS_SOURCE).def --view $(VIEWS_DIR)/tru.scandef \
		--chain 3 --position 800 --out $(SCAN_VIEW_FAULT_DIR)/layout.def
	@$(call scan_view_run,$(SCAN_VIEW_FAULT_DIR)/layout.def,$(SCAN_VIEW_FAULT_DIR),$(SCAN_VIEW_FAULT_DIR)/scan_view.log); \
	result=$$?; \
	if [ $$result -ne 0 ] && grep -q "^scan view: FAIL, chain 3 runs into a dead end" $(SCAN_VIEW_FAULT_DIR)/scan_view.log \
			&& [ ! -e $(SCAN_VIEW_FAULT_DIR)/tru.scandef ]; then \
		echo "scan view fails on the layout with an open scan input, as it must"; \
	else \
		echo "scan view did not fail on the layout with an open scan input"; exit 1; \
	fi

# Spare cells of a spare base or a metal fix, each with its group, place and
# whether a fix uses it
$(VIEWS_DIR)/tru_spares.tsv: $(VIEWS_SOURCE).def $(VIEWS_STAMP) $(call content,flow/spare_table.py)
	@python3 flow/spare_table.py --def $< --out $@

$(VIEWS_DIR)/manifest.txt: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@{ echo "# Generated by flow/views.mk from $(PNR_DIR)/$(VIEWS_STAGE) (sha256)"; \
		cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES); } > $@

# Loop latency on the RTL and on the views' netlist, with benches and logs
# kept under $(VIEWS_DIR)
views-latency: $(VIEWS_DIR)/tru.v
	@mkdir -p $(VIEWS_DIR)/log
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory loop-latency-rtl loop-latency-netlist OWN_DIR=$(VIEWS_DIR) BENCH_DIR=$(VIEWS_DIR)/bench \
		LATENCY_DIR=$(VIEWS_DIR)/latency FINAL_NETLIST=$(VIEWS_DIR)/tru.v > $(VIEWS_DIR)/log/loop_latency.log 2>&1; \
	status=$$?; \
	grep "^loop latency" $(VIEWS_DIR)/log/loop_latency.log > $(VIEWS_DIR)/loop_latency.txt; \
	cat $(VIEWS_DIR)/loop_latency.txt; \
	test $$(grep -c ": pass," $(VIEWS_DIR)/loop_latency.txt) -eq 2 || status=1; \
	echo "views: loop latency in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Check of the views
# The integration notes (Views) derive the tolerance.
VIEWS_TOLERANCE = 5

# A grade at another period gives the check its period and port budgets
# (ps); empty, the check takes the 1.0625 GHz grade's
VIEWS_CLOCK_PERIOD ?=
VIEWS_PORT_BUDGETS ?=
export VIEWS_CLOCK_PERIOD VIEWS_PORT_BUDGETS
VIEWS_TOP = tests/views/modem_top.v
VIEWS_CHECK_SOURCES = scripts/check_views.tcl $(VIEWS_SCRIPTS)

$(VIEWS_CHECK_DIR)/block_%.tsv: $(VIEWS_DIR)/tru.v $(VIEWS_DIR)/tru_%.spef \
		$(call content,$(FUNC_SDC) $(COMMON_SDC) $(VIEWS_CHECK_SOURCES))
	@mkdir -p $(VIEWS_CHECK_DIR)
	@start=$$(date +%s); \
	VIEWS_CHECK_PART=block VIEWS_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) VIEWS_BLOCK_TIMING=$@ \
		$(OPENROAD) -no_init -exit scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/block_$*.log 2>&1 || \
		{ tail -n 20 $(VIEWS_CHECK_DIR)/block_$*.log; rm -f $@; exit 1; }; \
	echo "check views $*: block timing in $$(( $$(date +%s) - start )) s"

# The top-level session at corner $(1) on LEF $(2) and Liberty $(3), logged to $(4)
define views_check_top
VIEWS_CHECK_PART=top VIEWS_CORNER=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$(2) VIEWS_LIB=$(3) VIEWS_TOP=$(VIEWS_TOP) \
	VIEWS_BLOCK_TIMING=$(VIEWS_CHECK_DIR)/block_$(1).tsv VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	$(OPENROAD) -no_init -exit scripts/check_views.tcl > $(4) 2>&1
endef

check-views: $(VIEWS_DIR)/tru.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tru_$(corner).lib \
		$(VIEWS_CHECK_DIR)/block_$(corner).tsv) $(VIEWS_TOP) $(VIEWS_CHECK_SOURCES)
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
		log=$(VIEWS_CHECK_DIR)/top_$$corner.log; \
		start=$$(date +%s); \
		$(call views_check_top,$$corner,$(VIEWS_DIR)/tru.lef,$(VIEWS_DIR)/tru_$$corner.lib,$$log) || status=1; \
		grep "^check views $$corner:" $$log || { tail -n 5 $$log; status=1; }; \
		echo "check views $$corner: top level in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# Each faulty copy must fail the check at SS with its own message: the SS
# model with the setup arc of sts_ready 30 ps later, and the LEF without the
# pin dec_valid.
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/faults

check-views-fails: $(VIEWS_DIR)/tru.lef $(VIEWS_DIR)/tru_ss.lib $(VIEWS_CHECK_DIR)/block_ss.tsv $(VIEWS_TOP) \
		$(VIEWS_CHECK_SOURCES) tests/views/delay_setup.awk
	@mkdir -p $(VIEWS_FAULT_DIR)
	@awk -v port=sts_ready -v delay=30 -f tests/views/delay_setup.awk $(VIEWS_DIR)/tru_ss.lib > $(VIEWS_FAULT_DIR)/tru_ss.lib
	@sed -e '/^  PIN dec_valid$$/,/^  END dec_valid$$/d' $(VIEWS_DIR)/tru.lef > $(VIEWS_FAULT_DIR)/tru.lef
	@status=0; \
	for fault in lib lef; do \
		lef=$(VIEWS_DIR)/tru.lef; lib=$(VIEWS_DIR)/tru_ss.lib; \
		if [ $$fault = lib ]; then lib=$(VIEWS_FAULT_DIR)/tru_ss.lib; message="FAIL, sts_ready setup slack"; \
		else lef=$(VIEWS_FAULT_DIR)/tru.lef; message="FAIL, dec_valid is missing from the LEF"; fi; \
		log=$(VIEWS_FAULT_DIR)/$$fault.log; \
		if cmp -s $$lef $(VIEWS_DIR)/tru.lef && cmp -s $$lib $(VIEWS_DIR)/tru_ss.lib; then \
			echo "check views: the $$fault fault was not planted"; status=1; continue; \
		fi; \
		$(call views_check_top,ss,$$lef,$$lib,$$log); \
		result=$$?; \
		grep "^check views ss: .*$$message" $$log || tail -n 5 $$log; \
		if [ $$result -ne 0 ] && grep -q "^check views ss: .*$$message" $$log; then \
			echo "check views fails on the faulty $$fault copy, as it must"; \
		else \
			echo "check views did not fail on the faulty $$fault copy"; status=1; \
		fi; \
	done; \
	exit $$status
