# Port trace compare of the power revision against release 1.5's RTL

TRACE_DIR = $(POWER_DIR)/trace
TRACE_COMPARE = python3 scripts/trace_compare.py --work $(TRACE_DIR) --plusargs "$(BENCH_PERIOD)"

.PHONY: power-trace power-trace-fails

power-trace: $(LIVE_SRC)/design.json $(POWER_SRC)/design.json
	@$(TRACE_COMPARE) --reference $(LIVE_SRC) --revision $(POWER_SRC) --labels live,power

# The compare must fail on a copy of the revision whose spec_valid comes one
# cycle late
TRACE_FAULT = tests/faults/power_trace_delay.patch
TRACE_FAULT_DIR = $(TRACE_DIR)/fault
TRACE_FAULT_SRC = $(TRACE_FAULT_DIR)/src

power-trace-fails: $(LIVE_SRC)/design.json $(POWER_SRC)/design.json
	@rm -rf $(TRACE_FAULT_SRC)
	@mkdir -p $(TRACE_FAULT_SRC)
	@cp -r $(POWER_SRC)/. $(TRACE_FAULT_SRC)/
	@patch -d $(TRACE_FAULT_SRC) -p1 --no-backup-if-mismatch -s < $(TRACE_FAULT) || \
		{ echo "power-trace-fails: $(TRACE_FAULT) does not apply to $(POWER_SRC)"; exit 1; }
	@$(TRACE_COMPARE) --reference $(LIVE_SRC) --revision $(TRACE_FAULT_SRC) --labels live,fault \
		> $(TRACE_FAULT_DIR)/compare.log 2>&1; \
		status=$$?; \
		line=$$(grep -m 1 "DIFFER .*differs at cycle [0-9]*: spec_valid live=" $(TRACE_FAULT_DIR)/compare.log); \
		if [ $$status -ne 0 ] && [ -n "$$line" ] && tail -n 1 $(TRACE_FAULT_DIR)/compare.log | grep -q ": FAIL$$"; then \
			echo "power-trace fails on $(TRACE_FAULT), as it must:"; \
			echo "$$line"; tail -n 1 $(TRACE_FAULT_DIR)/compare.log; \
		else \
			echo "power-trace did not fail on $(TRACE_FAULT)"; tail -n 5 $(TRACE_FAULT_DIR)/compare.log; exit 1; \
		fi
