# Testbench runs: every run in Verilator, and a short four-state run

BENCH_DIR = build/bench
BENCH_BIN = $(BENCH_DIR)/obj/Vtru_tb
BENCH_SOURCES = $(shell grep -v '^\$$' tb/tru_tb.f)
BENCH_PERIOD = +period_ns=0.941

# A run is +test=NAME unless it has arguments of its own
BENCH_RUNS = workload delay_step cfg_sts resets resets_zero restart windows pause missing idle corner loop_latency \
	workload_idle1 workload_idle2
BENCH_ARGS_resets = +test=resets +verilator+rand+reset+2 +verilator+seed+7 +seed=7
BENCH_ARGS_resets_zero = +test=resets +seed=3 +verilator+rand+reset+0
BENCH_ARGS_workload_idle1 = +test=workload +idle_streams=1
BENCH_ARGS_workload_idle2 = +test=workload +idle_streams=2

bench_empty :=
bench_space := $(bench_empty) $(bench_empty)
bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1))
BENCH_LIST = $(foreach run,$(BENCH_RUNS),$(run):$(subst $(bench_space),:,$(call bench_args,$(run))))

.PHONY: bench bench4 bench4-fails bench-files

# The file list must name every RTL file of design.json
bench-files:
	@python3 -c 'import json, sys; listed = open("tb/tru_tb.f").read().split(); \
		missing = [f for f in json.load(open("design.json"))["files"] if f not in listed]; \
		print("tb/tru_tb.f lacks " + " ".join(missing)) if missing else None; sys.exit(1 if missing else 0)'

$(BENCH_BIN): $(call content,tb/tru_tb.f $(BENCH_SOURCES)) | bench-files
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tru_tb -Mdir $(BENCH_DIR)/obj -f tb/tru_tb.f \
		-o Vtru_tb > $(BENCH_DIR)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	for entry in $(BENCH_LIST); do \
		run=$${entry%%:*}; args=$$(echo $${entry#*:} | tr ':' ' '); \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s%N); \
		$(BENCH_BIN) $$args $(BENCH_PERIOD) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			printf "bench %-15s pass %6d ms\n" $$run $$ms; \
		else \
			printf "bench %-15s FAIL %6d ms\n" $$run $$ms; grep "BENCH FAIL" $$log | head -5; failed=1; \
		fi; \
		grep -h "^FIGURE" $$log || true; \
	done; \
	exit $$failed

# Four-state run: no output may be unknown once the first reset is over
BENCH4_ARGS = +test=corner +short $(BENCH_PERIOD)

bench4: | bench-files
	mkdir -p $(BENCH_DIR)
	$(call run_sim4,tb/tru_tb.f,$(BENCH4_ARGS),$(BENCH_DIR)/four_state.log); \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/four_state.log)" = "BENCH PASS" ]; then \
			echo "bench4 four-state pass"; \
		else \
			echo "bench4 four-state FAIL"; grep "BENCH FAIL\|rror" $(BENCH_DIR)/four_state.log | head -5; exit 1; \
		fi

# The same run on a copy of one RTL file with a fault planted from
# tests/faults. It must fail with the bench's message for an unknown output.
BENCH_FAULT = tests/faults/status_count_unreset.patch
BENCH_FAULT_RTL = rtl/tru_status_fifo.v
BENCH_FAULT_DIR = $(BENCH_DIR)/fault
BENCH_FAULT_COPY = $(BENCH_FAULT_DIR)/$(notdir $(BENCH_FAULT_RTL))

bench4-fails: | bench-files
	@rm -rf $(BENCH_FAULT_DIR)
	@mkdir -p $(BENCH_FAULT_DIR)
	@patch -s -r - -o - $(BENCH_FAULT_RTL) < $(BENCH_FAULT) > $(BENCH_FAULT_COPY)
	@sed 's#^$(BENCH_FAULT_RTL)$$#$(BENCH_FAULT_COPY)#' tb/tru_tb.f > $(BENCH_FAULT_DIR)/tru_tb.f
	@grep -qx '$(BENCH_FAULT_COPY)' $(BENCH_FAULT_DIR)/tru_tb.f || { echo "bench4-fails: $(BENCH_FAULT_RTL) is not in tb/tru_tb.f"; exit 1; }
	@$(call run_sim4,$(BENCH_FAULT_DIR)/tru_tb.f,$(BENCH4_ARGS),$(BENCH_FAULT_DIR)/four_state.log); \
		line=$$(grep -m 1 "BENCH FAIL.*an output is unknown after reset" $(BENCH_FAULT_DIR)/four_state.log); \
		if [ -n "$$line" ] && [ "$$(tail -n 1 $(BENCH_FAULT_DIR)/four_state.log)" != "BENCH PASS" ]; then \
			echo "bench4 fails on $(BENCH_FAULT), as it must: $$line"; \
		else \
			echo "bench4 did not fail on $(BENCH_FAULT)"; tail -n 5 $(BENCH_FAULT_DIR)/four_state.log; exit 1; \
		fi
