# Gate-level runs of the final netlist in Verilator, and the loop latency on both views

OWN_DIR = build/own
FINAL_NETLIST = $(PNR_DIR)/$(OWN_STAGE).v
NETLIST_CELL_SOURCES = tests/scan/cell_library.py $(wildcard tests/scan/cells/*.v)
MACRO_MODELS = tb/models/fakeram7_64x21.v tb/models/fakeram7_128x64.v
LOOP_LATENCY_MAX = 110

.PHONY: scan-shift scan-shift-fails loop-latency-rtl loop-latency-netlist loop-latency-fails vt-share-final

# Scan shift
# The chains come from the scan view: the delivered one for the views'
# stage (make scan-view), else one that the same generator writes from the
# stage's layout into $(OWN_DIR).
SCAN_DIR = $(OWN_DIR)/$(OWN_STAGE)/scan
SCAN_STAGE_VIEW_DIR = $(OWN_DIR)/$(OWN_STAGE)/scan_view
SCAN_VIEW_DIR = $(if $(filter $(VIEWS_STAGE),$(OWN_STAGE)),$(VIEWS_DIR),$(SCAN_STAGE_VIEW_DIR))
SCAN_VIEW = $(SCAN_VIEW_DIR)/tru.scandef
SCAN_TABLE = $(SCAN_VIEW_DIR)/tru_scan_chains.tsv
SCAN_SOURCES = scripts/scan_shift.py tests/scan/scan_shift_tb.sv tests/scan/scan_vectors.py tests/scan/scan_view.py \
	$(NETLIST_CELL_SOURCES)

$(SCAN_STAGE_VIEW_DIR)/tru.scandef $(SCAN_STAGE_VIEW_DIR)/tru_scan_chains.tsv &: $(abspath $(PNR_DIR))/$(OWN_STAGE).def \
		$(call content,flow/views_scan.tcl flow/views_common.tcl flow/common.tcl flow/settings.tcl)
	@$(call scan_view_run,$<,$(SCAN_STAGE_VIEW_DIR),$(SCAN_STAGE_VIEW_DIR)/scan_view.log)

scan-shift: scan-view $(FINAL_NETLIST) $(SCAN_SOURCES)
	@$(PYTHON_EXE) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --scandef $(SCAN_VIEW) --table $(SCAN_TABLE) \
		--models $(MACRO_MODELS) --work $(SCAN_DIR)

# Each faulty copy (kind:chain:flop) must fail on the chain that was
# changed. The flush must catch the netlist copies and the drop. A reorder
# keeps length and polarity, which no flush can see, so the check of the
# view against the netlist must catch it. The SCANDEF copies reuse the
# testbench of scan-shift.
SCAN_MUTANTS = cut:1:700 swap:0:400 invert:1:900 drop:0:10 reorder:2:600

scan-shift-fails: scan-view $(FINAL_NETLIST) $(SCAN_SOURCES) tests/scan/mutate.py
	@status=0; \
	for mutant in $(SCAN_MUTANTS); do \
		IFS=: read kind chain flop <<< "$$mutant"; \
		dir=$(SCAN_DIR)/mutant_$$kind; \
		message="FAIL, [0-9]* of [0-9]* bits wrong"; \
		if [ $$kind = drop ] || [ $$kind = reorder ]; then \
			out=$$dir/tru.scandef; args="--netlist $(FINAL_NETLIST) --scandef $$out"; \
			if [ -x $(SCAN_DIR)/obj/Vscan_shift_tb ]; then args="$$args --binary $(SCAN_DIR)/obj/Vscan_shift_tb"; fi; \
			if [ $$kind = reorder ]; then message="FAIL, the netlist feeds"; fi; \
		else \
			out=$$dir/tru.v; args="--netlist $$out --scandef $(SCAN_VIEW)"; \
		fi; \
		$(PYTHON_EXE) tests/scan/mutate.py $$kind --netlist $(FINAL_NETLIST) --view $(SCAN_VIEW) \
			--chain $$chain --position $$flop --out $$out || { status=1; continue; }; \
		$(PYTHON_EXE) scripts/scan_shift.py $$args --table $(SCAN_TABLE) --models $(MACRO_MODELS) --work $$dir \
			> $$dir/driver.log 2>&1; \
		result=$$?; \
		grep "^scan shift: chain $$chain " $$dir/driver.log || tail -n 5 $$dir/driver.log; \
		if [ $$result -ne 0 ] && grep -q "^scan shift: chain $$chain $$message" $$dir/driver.log; then \
			echo "scan shift fails on the $$kind copy, as it must"; \
		else \
			echo "scan shift did not fail on the $$kind copy"; status=1; \
		fi; \
	done; \
	exit $$status

# Loop latency: the bench's run on the RTL and on the final netlist
LATENCY_DIR = $(OWN_DIR)/$(OWN_STAGE)/latency
LATENCY_BENCH = $(LATENCY_DIR)/obj/Vtru_tb
# A grade built from a patched copy runs the copy's bench (LATENCY_COPY and
# the copy's bench binary in LATENCY_RTL_BENCH)
LATENCY_COPY ?=
LATENCY_ARGS = $(if $(LATENCY_COPY),+cases=$(LATENCY_COPY)/tests/cases)
LATENCY_RTL_BENCH ?= $(BENCH_BIN)
LATENCY_SOURCES = $(if $(LATENCY_COPY),$(addprefix $(LATENCY_COPY)/,$(filter tb/%,$(shell grep -v '^\$$' \
	$(LATENCY_COPY)/tb/tru_tb.f 2>/dev/null))),$(filter tb/%,$(BENCH_SOURCES)))

$(LATENCY_DIR)/cells.v: $(FINAL_NETLIST) $(call content,$(NETLIST_CELL_SOURCES))
	@mkdir -p $(LATENCY_DIR)
	@$(PYTHON_EXE) tests/scan/cell_library.py --netlist $< --out $@ > $(LATENCY_DIR)/cells.log 2>&1 || \
		{ cat $(LATENCY_DIR)/cells.log; exit 1; }

# Registers start at random values, so the netlist's reset is exercised too
$(LATENCY_BENCH): $(FINAL_NETLIST) $(LATENCY_DIR)/cells.v $(call content,$(LATENCY_SOURCES) $(or $(LATENCY_COPY),.)/tb/tru_tb.f)
	@echo "loop latency: building the netlist bench, log in $(LATENCY_DIR)/build.log"
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		--timescale 1ns/1ps --top-module tru_tb -Mdir $(LATENCY_DIR)/obj -o Vtru_tb \
		$(LATENCY_SOURCES) $(FINAL_NETLIST) $(LATENCY_DIR)/cells.v > $(LATENCY_DIR)/build.log 2>&1 || \
		{ grep -A3 '%Error' $(LATENCY_DIR)/build.log | head -40; rm -f $@; exit 1; }

# Runs the loop_latency test of bench $(1) with arguments $(3) into log $(2),
# and holds the figure to limit $(5)
define check_latency
	mkdir -p $(dir $(2)); \
	$(1) +test=loop_latency $(BENCH_PERIOD) $(LATENCY_ARGS) $(3) > $(2) 2>&1; \
	status=$$?; \
	figure=$$(sed -n 's/^FIGURE loop_latency_cycles \([0-9][0-9]*\)$$/\1/p' $(2) | tail -n 1); \
	verdict=$$(grep -v '^- ' $(2) | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
		echo "loop latency $(4): FAIL, the bench run failed (log $(2))"; grep "BENCH FAIL" $(2) | head -5; exit 1; \
	elif [ -z "$$figure" ]; then \
		echo "loop latency $(4): FAIL, the bench printed no figure (log $(2))"; exit 1; \
	elif [ $$figure -gt $(5) ]; then \
		echo "loop latency $(4): FAIL, $$figure cycles (limit $(5))"; exit 1; \
	else \
		echo "loop latency $(4): pass, $$figure cycles (limit $(5))"; \
	fi
endef

loop-latency-rtl: $(LATENCY_RTL_BENCH)
	@$(call check_latency,$(LATENCY_RTL_BENCH),$(OWN_DIR)/loop_latency_rtl.log,,RTL,$(LOOP_LATENCY_MAX))

loop-latency-netlist: $(LATENCY_BENCH)
	@$(call check_latency,$(LATENCY_BENCH),$(LATENCY_DIR)/loop_latency.log,+verilator+rand+reset+2 +verilator+seed+1,netlist,$(LOOP_LATENCY_MAX))

# The figure check must fail under a limit below the measured latency
loop-latency-fails: $(BENCH_BIN)
	@output=$$( ( $(call check_latency,$(BENCH_BIN),$(OWN_DIR)/loop_latency_fails.log,,RTL,100) ) ); \
	status=$$?; \
	echo "$$output"; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q "FAIL, [0-9]* cycles (limit 100)"; then \
		echo "loop latency fails under a limit of 100 cycles, as it must"; \
	else \
		echo "loop latency did not fail under a limit of 100 cycles"; exit 1; \
	fi

# Vt shares of the final layout. The RVT floor holds after the ECO.
RVT_MIN_PCT = $(if $(filter $(ECO_STAGE) $(LOCK_STAGE) $(SPARE_STAGE) $(METAL_STAGE) $(LIVE_STAGE),$(OWN_STAGE)),30,0)
vt-share-final: $(PNR_DIR)/$(OWN_STAGE).def
	@mkdir -p $(OWN_DIR)/$(OWN_STAGE)
	@VT_INPUT=$< VT_REPORT=$(OWN_DIR)/$(OWN_STAGE)/vt_share.txt VT_SLVT_MAX=$(SLVT_MAX_PCT) VT_RVT_MIN=$(RVT_MIN_PCT) \
		$(OPENROAD) -no_init -exit scripts/vt_share.tcl > $(OWN_DIR)/$(OWN_STAGE)/vt_share.log 2>&1; \
		status=$$?; grep "^vt share" $(OWN_DIR)/$(OWN_STAGE)/vt_share.log || tail -n 5 $(OWN_DIR)/$(OWN_STAGE)/vt_share.log; \
		exit $$status

# The check must fail on a copy of the final layout with every RVT cell
# turned SLVT
VT_FAULT_DIR = $(OWN_DIR)/vt_fault
.PHONY: vt-share-fails
vt-share-fails: $(PNR_DIR)/$(FINAL_STAGE).def
	@mkdir -p $(VT_FAULT_DIR)
	@sed 's/^\(    - [^ ]* [A-Za-z0-9_]*_ASAP7_75t_\)R /\1SL /' $< > $(VT_FAULT_DIR)/layout.def
	@VT_INPUT=$(VT_FAULT_DIR)/layout.def VT_REPORT=$(VT_FAULT_DIR)/vt_share.txt VT_SLVT_MAX=$(SLVT_MAX_PCT) \
		$(OPENROAD) -no_init -exit scripts/vt_share.tcl > $(VT_FAULT_DIR)/vt_share.log 2>&1; \
		status=$$?; grep "^vt share" $(VT_FAULT_DIR)/vt_share.log || tail -n 5 $(VT_FAULT_DIR)/vt_share.log; \
		if [ $$status -ne 0 ] && grep -q "^vt share: FAIL, SLVT is over" $(VT_FAULT_DIR)/vt_share.log; then \
			echo "vt share fails on the SLVT copy, as it must"; \
		else \
			echo "vt share did not fail on the SLVT copy"; exit 1; \
		fi
