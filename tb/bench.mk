# Testbench runs: every run in Verilator, and a short four-state run

BENCH_DIR = build/bench
BENCH_BIN = $(BENCH_DIR)/obj/Vtru_tb
BENCH_SOURCES = $(shell grep -v '^\$$' tb/tru_tb.f)
BENCH_PERIOD = +period_ns=0.941

BENCH_RUNS = workload delay_step cfg_sts resets restart windows pause missing idle corner loop_latency
BENCH_ARGS_resets = +verilator+rand+reset+2 +verilator+seed+7 +seed=7

.PHONY: bench bench4 bench-files

# The file list must name every RTL file of design.json
bench-files:
	@python3 -c 'import json, sys; listed = open("tb/tru_tb.f").read().split(); \
		missing = [f for f in json.load(open("design.json"))["files"] if f not in listed]; \
		print("tb/tru_tb.f lacks " + " ".join(missing)) if missing else None; sys.exit(1 if missing else 0)'

$(BENCH_BIN): tb/tru_tb.f $(BENCH_SOURCES) | bench-files
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module tru_tb -Mdir $(BENCH_DIR)/obj -f tb/tru_tb.f \
		-o Vtru_tb > $(BENCH_DIR)/build.log 2>&1 || { grep -A3 '%Error' $(BENCH_DIR)/build.log | head -40; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s%N); \
		args=""; if [ $$run = resets ]; then args="$(BENCH_ARGS_resets)"; fi; \
		$(BENCH_BIN) +test=$$run $$args $(BENCH_PERIOD) > $$log 2>&1; \
		ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			printf "bench %-13s pass %6d ms\n" $$run $$ms; \
		else \
			printf "bench %-13s FAIL %6d ms\n" $$run $$ms; grep "BENCH FAIL" $$log | head -5; failed=1; \
		fi; \
		grep -h "^FIGURE" $$log || true; \
	done; \
	exit $$failed

# Four-state run: no output may be unknown once the first reset is over
bench4: | bench-files
	mkdir -p $(BENCH_DIR)
	$(SIM4) -f tb/tru_tb.f --top tru_tb --seed 1 +test=corner +short $(BENCH_PERIOD) > $(BENCH_DIR)/four_state.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/four_state.log)" = "BENCH PASS" ]; then \
			echo "bench4 four-state pass"; \
		else \
			echo "bench4 four-state FAIL"; grep "BENCH FAIL\|rror" $(BENCH_DIR)/four_state.log | head -5; exit 1; \
		fi
