# Unit testbenches of the power revision's changed units, on its copy

# POWER_UNIT_SRC is the copy whose RTL and release bench run, and
# POWER_UNIT_MODEL the tree whose model/ and tests/unit/ give the expected
# values (the project's root when empty). For the mend's copy on its own model:
#   make power-unit POWER_UNIT_SRC=build/mend_power/src POWER_UNIT_MODEL=build/mend_power/src
POWER_UNIT_SRC = $(POWER_SRC)
POWER_UNIT_MODEL =
POWER_UNIT_DIR = $(patsubst %/src,%,$(POWER_UNIT_SRC))/unit
POWER_UNIT_BENCHES = tru_fft tru_dec_fft_lane tru_xspec
POWER_UNIT_SOURCES = $(foreach bench,$(POWER_UNIT_BENCHES),tests/unit_power/$(bench)_tb.sv)
POWER_UNIT_VECTOR_SOURCES = tests/unit_power/power_vectors.py $(addprefix $(if $(POWER_UNIT_MODEL),$(POWER_UNIT_MODEL)/),\
	tests/unit/arith_vectors.py tests/unit/decision_vectors.py model/tru_model.py)

# The clock gate runs on the kit's ICG model, whose latch primitive is in
# the INVBUF file. Registers and line entries start random, so that a word
# read before it was written shows.
POWER_UNIT_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_UNIT_CELLS = $(POWER_UNIT_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(POWER_UNIT_STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
POWER_UNIT_VFLAGS = --binary --timing --timescale 1ns/1ps -j 4 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
POWER_UNIT_PLUSARGS = +verilator+rand+reset+2 +verilator+seed+1

# The lane gate check is bound into tru and runs under every run of the
# release bench. Its fault is lane_busy0 stuck at 1 in lane 0's gate
# condition, which no port shows.
POWER_GATES_DIR = $(POWER_UNIT_DIR)/tru_lane_gates
POWER_GATES_BIN = $(POWER_GATES_DIR)/obj/Vtru_tb
POWER_GATES_CHECK = tests/unit_power/tru_lane_gates.sv
POWER_GATES_FAULT = tests/faults/power_lane_busy_stuck.patch
POWER_GATES_FAULT_DIR = $(POWER_UNIT_DIR)/fault
POWER_GATES_FAULT_LINE = ^UNIT FAIL tru_lane_gates.fault: lane 0 gate enabled in cycle [0-9]+ with no decisions awaited and no window in the lane$$

.PHONY: power-unit power-unit-fails

$(POWER_UNIT_DIR)/%/cycles.hex: $(call content,$(POWER_UNIT_VECTOR_SOURCES))
	@mkdir -p $(dir $@)
	@python3 tests/unit_power/power_vectors.py $* $(dir $@) $(if $(POWER_UNIT_MODEL),--tree $(POWER_UNIT_MODEL)) \
		> $(dir $@)vectors.log 2>&1 || { cat $(dir $@)vectors.log; exit 1; }

$(POWER_UNIT_DIR)/%/obj/bench: $(call content,$(POWER_UNIT_SOURCES)) $(POWER_UNIT_SRC)/design.json
	@mkdir -p $(dir $@)
	@verilator $(POWER_UNIT_VFLAGS) --top-module $*_tb -Mdir $(dir $@) -o bench -y $(POWER_UNIT_SRC)/rtl \
		$(POWER_UNIT_CELLS) tests/unit_power/$*_tb.sv > $(POWER_UNIT_DIR)/$*/build.log 2>&1 || \
		{ grep -A3 '%Error' $(POWER_UNIT_DIR)/$*/build.log | head -20; echo "UNIT FAIL $*: the bench does not build"; exit 1; }

$(POWER_GATES_BIN): $(call content,$(POWER_GATES_CHECK)) $(POWER_UNIT_SRC)/design.json
	@mkdir -p $(POWER_GATES_DIR)
	@cd $(POWER_UNIT_SRC) && verilator --binary --timing -Wno-fatal -j 4 --top-module tru_tb -Mdir $(abspath $(dir $@)) \
		-f tb/tru_tb.f $(abspath $(POWER_GATES_CHECK)) -o Vtru_tb > $(abspath $(POWER_GATES_DIR))/build.log 2>&1 || \
		{ grep -A3 '%Error' $(POWER_GATES_DIR)/build.log | head -20; echo "UNIT FAIL tru_lane_gates: the bench does not build"; exit 1; }

# A run passes when it exits with 0 and its last line is its UNIT PASS, and
# a gate run also needs the release bench's own BENCH PASS.
power-unit: $(POWER_UNIT_SRC)/design.json $(foreach bench,$(POWER_UNIT_BENCHES),$(POWER_UNIT_DIR)/$(bench)/cycles.hex \
		$(POWER_UNIT_DIR)/$(bench)/obj/bench) $(POWER_GATES_BIN)
	@runs=0; failed=0; \
	for bench in $(POWER_UNIT_BENCHES); do \
		log=$(POWER_UNIT_DIR)/$$bench/run.log; \
		start=$$(date +%s%N); \
		$(POWER_UNIT_DIR)/$$bench/obj/bench $(POWER_UNIT_PLUSARGS) +vectors=$(POWER_UNIT_DIR)/$$bench > $$log 2>&1; \
		status=$$?; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		runs=$$((runs + 1)); \
		grep "^$${bench}_tb: " $$log; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS $$bench" ]; then \
			echo "$$last ($$ms ms)"; \
		else \
			failed=$$((failed + 1)); \
			grep -m 1 "^UNIT FAIL" $$log || echo "UNIT FAIL $$bench: exit status $$status, no verdict"; \
		fi; \
	done; \
	for entry in $(BENCH_LIST); do \
		run=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ':' ' '); \
		log=$(abspath $(POWER_GATES_DIR))/$$run.log; \
		start=$$(date +%s%N); \
		(cd $(POWER_UNIT_SRC) && $(abspath $(POWER_GATES_BIN)) $$args $(BENCH_PERIOD) +unit_name=tru_lane_gates.$$run) > $$log 2>&1; \
		status=$$?; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		runs=$$((runs + 1)); \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "UNIT PASS tru_lane_gates.$$run" ] && grep -q "^BENCH PASS" $$log && \
				! grep -q "BENCH FAIL" $$log; then \
			echo "$$last ($$ms ms)"; \
		else \
			failed=$$((failed + 1)); \
			line=$$(grep -m 1 "^UNIT FAIL\|BENCH FAIL" $$log); \
			echo "UNIT FAIL tru_lane_gates.$$run: $${line:-exit status $$status, no verdict}"; \
		fi; \
	done; \
	if [ $$failed -eq 0 ]; then \
		echo "UNIT PASS power-unit: $$runs runs"; \
	else \
		echo "UNIT FAIL power-unit: $$failed of $$runs runs failed (logs in $(POWER_UNIT_DIR))"; exit 1; \
	fi

# The gate check on a copy with the fault must stop at lane 0's gate.
power-unit-fails: $(POWER_UNIT_SRC)/design.json $(call content,$(POWER_GATES_CHECK) $(POWER_GATES_FAULT))
	@rm -rf $(POWER_GATES_FAULT_DIR)
	@mkdir -p $(POWER_GATES_FAULT_DIR)
	@cp -r $(POWER_UNIT_SRC)/rtl $(POWER_UNIT_SRC)/tb $(POWER_UNIT_SRC)/tests $(POWER_GATES_FAULT_DIR)/
	@patch -s -d $(POWER_GATES_FAULT_DIR) -p1 --no-backup-if-mismatch < $(POWER_GATES_FAULT) || \
		{ echo "power-unit-fails: $(POWER_GATES_FAULT) does not apply to $(POWER_UNIT_SRC)"; exit 1; }
	@cd $(POWER_GATES_FAULT_DIR) && verilator --binary --timing -Wno-fatal -j 4 --top-module tru_tb -Mdir obj \
		-f tb/tru_tb.f $(abspath $(POWER_GATES_CHECK)) -o Vtru_tb > build.log 2>&1 || \
		{ grep -A3 '%Error' build.log | head -20; echo "power-unit-fails: the faulty copy does not build"; exit 1; }
	@(cd $(POWER_GATES_FAULT_DIR) && ./obj/Vtru_tb +test=workload $(BENCH_PERIOD) +unit_name=tru_lane_gates.fault) \
		> $(POWER_GATES_FAULT_DIR)/gates.log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(POWER_GATES_FAULT_DIR)/gates.log | tail -n 1); \
	if [ $$status -ne 0 ] && echo "$$last" | grep -Eq "$(POWER_GATES_FAULT_LINE)"; then \
		echo "power-unit fails on $(POWER_GATES_FAULT), as it must:"; echo "$$last"; \
	else \
		echo "power-unit did not fail on $(POWER_GATES_FAULT) (exit status $$status)"; tail -n 5 $(POWER_GATES_FAULT_DIR)/gates.log; exit 1; \
	fi
