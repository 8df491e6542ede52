# Port runs of release 1.8. Each follows an earlier run in one entry of the
# copy's design.json (+then=NAME). Without the RTL mend each must fail with its
# own line, and both grades' copies must pass the whole entries.

MEND_TESTS = mend_rate mend_restart mend_band_edge mend_reset_cfg
MEND_TESTS_SECONDS = 40
MEND_FAST_PERIOD = +period_ns=0.833

MEND_BEFORE_DIR = build/mend_before
MEND_BEFORE_SRC = $(MEND_BEFORE_DIR)/src
MEND_BEFORE_PATCHES = $(filter-out eco/mend/01_rtl.patch,$(MEND_PATCHES))

# The line that each run must print without the RTL mend
MEND_FAIL_mend_rate = mend_rate, stream 1 ahead by 0 cycles: pair 0 lane 1 is block 1, expected block 0
MEND_FAIL_mend_restart = mend_restart: pair 18 lane 1 is neither zero nor a whole block
MEND_FAIL_mend_band_edge = mend_band_edge: stream 0 slope settles at
MEND_FAIL_mend_reset_cfg = mend_reset_cfg: cfg_ready is high 20 ps after rst_n fell

.PHONY: mend-tests-before mend-tests-fast mend-tests-power

$(MEND_BEFORE_SRC)/design.json: $(call content,$(LOCK_FROZEN) $(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) \
		$(MEND_BEFORE_PATCHES) scripts/lock_copy.py)
	$(call mend_copy,$(MEND_BEFORE_SRC),$(LOCK_PATCHES) $(METAL_PATCHES) $(LIVE_PATCHES) $(MEND_BEFORE_PATCHES))

# Bench of a copy: copy, bench folder
define mend_bench
mkdir -p $(2)
cd $(1) && verilator --binary --timing -Wno-fatal -j 4 --top-module tru_tb -Mdir $(abspath $(2))/obj -f tb/tru_tb.f \
	-o Vtru_tb > $(abspath $(2))/build.log 2>&1 || { grep -A3 '%Error' $(abspath $(2))/build.log | head -40; exit 1; }
endef

$(MEND_BEFORE_DIR)/bench/obj/Vtru_tb: $(MEND_BEFORE_SRC)/design.json
	$(call mend_bench,$(MEND_BEFORE_SRC),$(MEND_BEFORE_DIR)/bench)

$(MEND_FAST_DIR)/mend_tests/obj/Vtru_tb: $(MEND_FAST_SRC)/design.json
	$(call mend_bench,$(MEND_FAST_SRC),$(MEND_FAST_DIR)/mend_tests)

$(MEND_POWER_DIR)/mend_tests/obj/Vtru_tb: $(MEND_POWER_SRC)/design.json
	$(call mend_bench,$(MEND_POWER_SRC),$(MEND_POWER_DIR)/mend_tests)

# The entry that holds a run, started from the project's root with its
# plusargs from the copy's design.json, as sign-off starts it: copy, bench
# folder, run, period. It leaves log, status and ms for the checks after it.
mend_args = python3 -c 'import json, sys; found = [a for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
	if "+then=" + sys.argv[2] in a.split()]; print(found[0] if len(found) == 1 else "")'

define mend_run
args=$$($(mend_args) $(1)/design.json $(3)); \
if [ -z "$$args" ]; then echo "mend tests: not exactly one entry with +then=$(3) in $(1)/design.json"; exit 1; fi; \
first=$$(echo "$$args" | sed 's/^+test=\([^ ]*\).*/\1/'); \
log=$(2)/$(3).log; \
start=$$(date +%s%N); \
timeout $(MEND_TESTS_SECONDS) $(2)/obj/Vtru_tb $$args $(4) > $$log 2>&1; \
status=$$?; \
ms=$$(( ($$(date +%s%N) - start) / 1000000 ))
endef

# An entry that passes, its run included: label, run. A bench that ignores
# +then would pass the first run alone, so the run's own start must show.
define mend_pass
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log && \
		grep -q "^\[[0-9]*\] run $(2)$$" $$log; then \
	printf "mend tests %s: %-14s after %-12s pass %6d ms\n" $(1) $(2) $$first $$ms; \
else \
	printf "mend tests %s: %-14s after %-12s FAIL %6d ms, exit status %d\n" $(1) $(2) $$first $$ms $$status; \
	grep -q "^\[[0-9]*\] run $(2)$$" $$log || echo "$(2) did not start after $$first, see $$log"; \
	grep "BENCH FAIL" $$log | head -5; failed=1; \
fi
endef

# A run that fails with its own line, after the run that it follows: run.
# The first run fails there too, since the bench's arithmetic follows the
# mend. A timeout or a crash leaves a status other than 0.
define mend_fail
line=$$(sed -n '/^\[[0-9]*\] run $(1)$$/,$$p' $$log | grep "^BENCH FAIL cycle [0-9]*: " | grep -m 1 -F "$(MEND_FAIL_$(1))"); \
if [ $$status -eq 0 ] && [ -n "$$line" ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ]; then \
	printf "mend tests before: %-14s after %-12s fails, as it must (%d ms): %s\n" $(1) $$first $$ms "$$line"; \
else \
	printf "mend tests before: %-14s after %-12s did not fail with its line (%d ms, exit status %d)\n" $(1) $$first $$ms $$status; \
	grep "BENCH\|^\[[0-9]*\] run " $$log | head -5; failed=1; \
fi
endef

mend-tests-before: $(MEND_BEFORE_DIR)/bench/obj/Vtru_tb
	@failed=0; \
	$(foreach run,$(MEND_TESTS),$(call mend_run,$(MEND_BEFORE_SRC),$(MEND_BEFORE_DIR)/bench,$(run),$(BENCH_PERIOD)); \
		$(call mend_fail,$(run));) \
	exit $$failed

mend-tests-fast: $(MEND_FAST_DIR)/mend_tests/obj/Vtru_tb
	@failed=0; \
	$(foreach run,$(MEND_TESTS),$(call mend_run,$(MEND_FAST_SRC),$(MEND_FAST_DIR)/mend_tests,$(run),$(MEND_FAST_PERIOD)); \
		$(call mend_pass,fast,$(run));) \
	exit $$failed

mend-tests-power: $(MEND_POWER_DIR)/mend_tests/obj/Vtru_tb
	@failed=0; \
	$(foreach run,$(MEND_TESTS),$(call mend_run,$(MEND_POWER_SRC),$(MEND_POWER_DIR)/mend_tests,$(run),$(BENCH_PERIOD)); \
		$(call mend_pass,power,$(run));) \
	exit $$failed
