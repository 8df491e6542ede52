# Hand-off views of tru and their check as the modem top reads them

VIEWS_STAGE ?= 12_live
VIEWS_DIR = build/views
VIEWS_CHECK_DIR = build/views_check
VIEWS_CORNERS = ss ff
VIEWS_MODES = func shift
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

# A layout with spare cells hands over their table too
VIEWS_SPARES ?= $(filter 10_spare 11_metal 12_live,$(VIEWS_STAGE))

# The stage's files are named by absolute path, which no rule of the back end
# matches, so make compares their dates but never reruns the layout for a view.
VIEWS_SOURCE = $(abspath $(PNR_DIR))/$(VIEWS_STAGE)
VIEWS_SCRIPTS = flow/common.tcl flow/settings.tcl flow/views_common.tcl

# The stage's name, rewritten only when VIEWS_STAGE changes. Dates alone
# would keep the views of a newer stage when an older one is asked for.
VIEWS_STAMP = $(VIEWS_DIR)/stage

VIEW_FILES = tru.gds tru.v tru.lef $(foreach corner,$(VIEWS_CORNERS),tru_$(corner).spef \
	tru_func_$(corner).sdc tru_shift_$(corner).sdc) $(foreach model,$(VIEWS_MODELS),tru_$(model)_early.lib tru_$(model)_late.lib) \
	tru.scandef tru_scan_chains.tsv $(if $(VIEWS_SPARES),tru_spares.tsv)

.PHONY: views views-latency views-stage check-views check-views-fails views-model-fails

# The models' sessions go two at a time
views:
	@$(MAKE) --no-print-directory -j 2 $(VIEWS_DIR)/manifest.txt
	@$(MAKE) --no-print-directory views-latency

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

# Flat SDC of each mode at each corner
$(VIEWS_DIR)/tru_func_%.sdc: $(VIEWS_DIR)/tru_%.spef $(VIEWS_SOURCE).def \
		$(call content,$(FUNC_SDC) $(COMMON_SDC) flow/views_sdc.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_sdc.tcl,VIEWS_CORNER=$* VIEWS_MODE=func,sdc_func_$*)

$(VIEWS_DIR)/tru_shift_%.sdc: $(VIEWS_DIR)/tru_%.spef $(VIEWS_SOURCE).def \
		$(call content,$(SHIFT_SDC) $(COMMON_SDC) flow/views_sdc.tcl $(VIEWS_SCRIPTS))
	$(call views_run,flow/views_sdc.tcl,VIEWS_CORNER=$* VIEWS_MODE=shift,sdc_shift_$*)

# Early and late timing models of each mode and corner, one session each
# with that corner's libraries only
VIEWS_MODEL_INPUTS = $(VIEWS_DIR)/tru.v $(VIEWS_DIR)/tru.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tru_$(corner).spef) \
	$(call content,$(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) flow/views_model.tcl $(VIEWS_SCRIPTS))

$(VIEWS_DIR)/tru_%_early.lib $(VIEWS_DIR)/tru_%_late.lib: $(VIEWS_MODEL_INPUTS)
	$(call views_run,flow/views_model.tcl,VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)),model_$*)
	@grep "^views model: " $(VIEWS_DIR)/log/model_$*.log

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
# The plan (Timing models, Check and tolerance) derives both bounds.
VIEWS_TOLERANCE = 5
VIEWS_OPTIMISM = 2

# A grade at another period gives the check its period and port budgets
# (ps); empty, the check takes the 1.0625 GHz grade's
VIEWS_CLOCK_PERIOD ?=
VIEWS_PORT_BUDGETS ?=
export VIEWS_CLOCK_PERIOD VIEWS_PORT_BUDGETS
VIEWS_TOP = tests/views/modem_top.v
VIEWS_CHECK_SOURCES = scripts/check_views.tcl $(VIEWS_SCRIPTS)

# The block's own timing of each mode and corner
$(VIEWS_CHECK_DIR)/block_%.tsv: $(VIEWS_DIR)/tru.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tru_$(corner).spef) \
		$(call content,$(FUNC_SDC) $(SHIFT_SDC) $(COMMON_SDC) $(VIEWS_CHECK_SOURCES))
	@mkdir -p $(VIEWS_CHECK_DIR)
	@start=$$(date +%s); \
	VIEWS_CHECK_PART=block VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		VIEWS_DIR=$(VIEWS_DIR) VIEWS_BLOCK_TIMING=$@ \
		$(OPENROAD) -no_init -exit scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/block_$*.log 2>&1 || \
		{ tail -n 20 $(VIEWS_CHECK_DIR)/block_$*.log; rm -f $@; exit 1; }; \
	echo "check views $*: block timing in $$(( $$(date +%s) - start )) s"

# The top-level session of mode $(1) at corner $(2) on LEF $(3) and the late
# and early models $(4) and $(5), logged to $(6)
define views_check_top
VIEWS_CHECK_PART=top VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEF=$(3) \
	VIEWS_LIB_LATE=$(4) VIEWS_LIB_EARLY=$(5) VIEWS_TOP=$(VIEWS_TOP) \
	VIEWS_BLOCK_TIMING=$(VIEWS_CHECK_DIR)/block_$(1)_$(2).tsv VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	VIEWS_OPTIMISM=$(VIEWS_OPTIMISM) $(OPENROAD) -no_init -exit scripts/check_views.tcl > $(6) 2>&1
endef

# Both readers of the models must take them without a warning: the timer in
# the top session of mode $(1) and corner $(2) on late and early models $(3)
# and $(4), logged to $(5), and Yosys, logged into folder $(6). Sets readers.
define views_readers
readers=pass; \
if grep -i "warn\|error" $(5) | grep -F -e "$(notdir $(3))" -e "$(notdir $(4))"; then \
	echo "check views $(1) $(2): FAIL, the timer warned on the models"; readers=FAIL; fi; \
for side in early late; do \
	library=$(3); [ $$side = early ] && library=$(4); \
	yosys -q -l $(6)/yosys_$(1)_$(2)_$$side.log -p "read_liberty -lib $$library" > /dev/null 2>&1 || \
		{ echo "check views $(1) $(2): FAIL, Yosys could not read the $$side model"; readers=FAIL; }; \
	if grep -i "warn\|error" $(6)/yosys_$(1)_$(2)_$$side.log; then \
		echo "check views $(1) $(2): FAIL, Yosys warned on the $$side model"; readers=FAIL; fi; \
done
endef

check-views: $(VIEWS_DIR)/tru.lef $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/tru_$(model)_early.lib \
		$(VIEWS_DIR)/tru_$(model)_late.lib $(VIEWS_CHECK_DIR)/block_$(model).tsv) $(VIEWS_TOP) $(VIEWS_CHECK_SOURCES)
	@status=0; \
	for model in $(VIEWS_MODELS); do \
		mode=$${model%_*}; corner=$${model#*_}; \
		log=$(VIEWS_CHECK_DIR)/top_$$model.log; \
		start=$$(date +%s); \
		$(call views_check_top,$${mode},$${corner},$(VIEWS_DIR)/tru.lef,$(VIEWS_DIR)/tru_$${model}_late.lib,$(VIEWS_DIR)/tru_$${model}_early.lib,$$log) \
			|| status=1; \
		grep "^check views $$mode $$corner:" $$log || { tail -n 5 $$log; status=1; }; \
		$(call views_readers,$${mode},$${corner},$(VIEWS_DIR)/tru_$${model}_late.lib,$(VIEWS_DIR)/tru_$${model}_early.lib,$$log,$(VIEWS_CHECK_DIR)); \
		[ $$readers = pass ] || status=1; \
		echo "check views $$mode $$corner: models read by the timer and Yosys: $$readers, top level in $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# Each faulty copy must fail the check with its own message: the SS late
# model with the setup arcs of sts_ready 30 ps later, the LEF without the pin
# dec_valid, models written without the block's derates, the FF early model
# with spec_valid's late arc, the SS shift model without the setup arc of
# scan_in[0], and the SS late model cut short.
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/faults
VIEWS_FAULTS = setup_raised lef_pin no_derates early_late shift_arc truncated

check-views-fails: $(VIEWS_DIR)/tru.lef $(foreach model,func_ss func_ff shift_ss,$(VIEWS_DIR)/tru_$(model)_early.lib \
		$(VIEWS_DIR)/tru_$(model)_late.lib $(VIEWS_CHECK_DIR)/block_$(model).tsv) $(VIEWS_TOP) \
		$(VIEWS_CHECK_SOURCES) flow/views_model.tcl tests/views/model_fault.py
	@status=0; \
	for fault in $(VIEWS_FAULTS); do \
		dir=$(VIEWS_FAULT_DIR)/$$fault; \
		rm -rf $$dir; mkdir -p $$dir; \
		mode=func; corner=ss; lef=$(VIEWS_DIR)/tru.lef; \
		case $$fault in \
			early_late) corner=ff;; \
			shift_arc) mode=shift;; \
		esac; \
		late=$(VIEWS_DIR)/tru_$${mode}_$${corner}_late.lib; early=$(VIEWS_DIR)/tru_$${mode}_$${corner}_early.lib; \
		case $$fault in \
			setup_raised) python3 tests/views/model_fault.py raise-setup --model $$late --port sts_ready --delay 30 \
					--output $$dir/late.lib || status=1; \
				late=$$dir/late.lib; message="sts_ready setup_(rise|fall) slack .* \(-";; \
			lef_pin) sed -e '/^  PIN dec_valid$$/,/^  END dec_valid$$/d' $(VIEWS_DIR)/tru.lef > $$dir/tru.lef; \
				lef=$$dir/tru.lef; message="dec_valid is missing from the LEF";; \
			no_derates) VIEWS_MODEL_NO_DERATES=1 VIEWS_MODEL_DIR=$$dir VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
					VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_SOURCE).def \
					$(OPENROAD) -no_init -exit flow/views_model.tcl > $$dir/model.log 2>&1 || { tail -n 5 $$dir/model.log; status=1; }; \
				late=$$dir/tru_$${mode}_$${corner}_late.lib; early=$$dir/tru_$${mode}_$${corner}_early.lib; \
				message="slack .* \(\+[0-9.]+ ps, bounds";; \
			early_late) python3 tests/views/model_fault.py late-arc --model $$early --late $$late --port spec_valid \
					--output $$dir/early.lib || status=1; \
				early=$$dir/early.lib; message="spec_valid hold_(rise|fall) slack .* \(\+";; \
			shift_arc) python3 tests/views/model_fault.py drop-arc --model $$late --port "scan_in[0]" --type setup_rising \
					--output $$dir/late.lib || status=1; \
				late=$$dir/late.lib; message="scan_in\[0\] has no setup arc in the model";; \
			truncated) head -n -3 $$late > $$dir/tru_func_ss_late.lib; \
				late=$$dir/tru_func_ss_late.lib; message="Yosys could not read the late model";; \
		esac; \
		if cmp -s $$lef $(VIEWS_DIR)/tru.lef && cmp -s $$late $(VIEWS_DIR)/tru_$${mode}_$${corner}_late.lib \
				&& cmp -s $$early $(VIEWS_DIR)/tru_$${mode}_$${corner}_early.lib; then \
			echo "check views: the $$fault fault was not planted"; status=1; continue; \
		fi; \
		log=$$dir/check.log; \
		$(call views_check_top,$${mode},$${corner},$$lef,$$late,$$early,$$log); \
		result=$$?; \
		$(call views_readers,$${mode},$${corner},$$late,$$early,$$log,$$dir) >> $$log; \
		[ $$readers = pass ] || result=1; \
		grep -m 3 -E "^check views $$mode $$corner: FAIL, .*$$message" $$log || tail -n 5 $$log; \
		if [ $$result -ne 0 ] && grep -q -E "^check views $$mode $$corner: FAIL, .*$$message" $$log; then \
			echo "check views fails on the $$fault fault, as it must"; \
		else \
			echo "check views did not fail on the $$fault fault"; status=1; \
		fi; \
	done; \
	exit $$status

# The model generator must stop on a netlist in which dec_valid drives
# nothing, and write no model
VIEWS_MODEL_FAULT_DIR = $(VIEWS_CHECK_DIR)/model_fault

views-model-fails: $(VIEWS_DIR)/tru.v $(VIEWS_DIR)/tru_ss.spef flow/views_model.tcl
	@rm -rf $(VIEWS_MODEL_FAULT_DIR); mkdir -p $(VIEWS_MODEL_FAULT_DIR)
	@sed -e 's/\.A(dec_valid)/.A(1'"'"'b0)/' $(VIEWS_DIR)/tru.v > $(VIEWS_MODEL_FAULT_DIR)/tru.v
	@if cmp -s $(VIEWS_DIR)/tru.v $(VIEWS_MODEL_FAULT_DIR)/tru.v; then echo "views model: the fault was not planted"; exit 1; fi
	@VIEWS_MODEL_NETLIST=$(VIEWS_MODEL_FAULT_DIR)/tru.v VIEWS_MODEL_DIR=$(VIEWS_MODEL_FAULT_DIR) VIEWS_MODE=func VIEWS_CORNER=ss \
		VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_SOURCE).def \
		$(OPENROAD) -no_init -exit flow/views_model.tcl > $(VIEWS_MODEL_FAULT_DIR)/model.log 2>&1; \
	result=$$?; \
	grep -m 1 "views model: FAIL" $(VIEWS_MODEL_FAULT_DIR)/model.log || tail -n 5 $(VIEWS_MODEL_FAULT_DIR)/model.log; \
	if [ $$result -ne 0 ] && grep -q "views model: FAIL, dec_valid has no path" $(VIEWS_MODEL_FAULT_DIR)/model.log \
			&& ! ls $(VIEWS_MODEL_FAULT_DIR)/*.lib > /dev/null 2>&1; then \
		echo "views model fails on the netlist with dec_valid open, as it must"; \
	else \
		echo "views model did not fail on the netlist with dec_valid open"; exit 1; \
	fi
