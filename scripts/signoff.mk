# Whole sign-off: the sign-off command on the closed layout and on the ECO's,
# then our own checks

include scripts/netlist_sim.mk

SIGNOFF_FULL_DIR = $(SIGNOFF_RUNS)/full
SIGNOFF_ECO_DIR = $(SIGNOFF_RUNS)/eco
SIGNOFF_ECO_CONFIG = signoff/tru_eco.toml
SIGNOFF_JOBS ?= 8

# A release run holds every check to the release bars, where nothing may be
# open. make signoff SIGNOFF_FLAGS= runs without them.
SIGNOFF_FLAGS ?= --release
SIGNOFF_LOGS = $(OWN_DIR)/signoff

# The sign-off command on the four configurations of both grades' layouts
# from release 1.8: each closed database and its Vt recovery ECO, the hand-off.
# Release 1.7's thirteen configurations (the earlier layouts and their ECOs)
# run at its commit, 7237ea1.
SIGNOFF_COMMANDS_POWER = mend-power-signoff-command mend-power-signoff-eco
SIGNOFF_COMMANDS_FAST = mend-fast-signoff-command mend-fast-signoff-eco
SIGNOFF_COMMANDS = $(SIGNOFF_COMMANDS_POWER) $(SIGNOFF_COMMANDS_FAST)

# Own checks on each grade's closed and Vt-recovered layouts (CHECK@STAGE),
# the Vt swap, the hand-off views, their check and the two-instance top built
# from them and timed, then those that read no layout: both copies'
# four-state runs, unit benches and mend runs, the trace compare of the two
# grades' RTL, and the planted faults that each check must catch
LAYOUT_CHECKS = scan-shift check-clocks loop-latency-netlist vt-share-final check-floorplan timing-paths reset-ready
MEND_STAGES = $(FINAL_STAGE) $(ECO_STAGE)
POWER_OWN_CHECKS = $(foreach stage,$(MEND_STAGES),$(addsuffix @$(stage),$(addprefix mend-power-,$(LAYOUT_CHECKS)))) \
	mend-power-check-vt-swap mend-power-views mend-power-check-views mend-power-check-pair mend-power-check-pair-timing
FAST_OWN_CHECKS = $(foreach stage,$(MEND_STAGES),$(addsuffix @$(stage),$(addprefix mend-fast-,$(LAYOUT_CHECKS)))) \
	mend-fast-check-vt-swap mend-fast-views mend-fast-check-views mend-fast-check-pair mend-fast-check-pair-timing
COPY_OWN_CHECKS = mend-bench4 mend-unit-fast mend-unit-power mend-tests-fast mend-tests-power mend-trace
OWN_CHECKS = $(POWER_OWN_CHECKS) $(FAST_OWN_CHECKS) $(COPY_OWN_CHECKS) own-check-faults

# Five lanes. Each sign-off run holds 6 to 7 GB and its children more, so no
# more than three run at once: with four, the kernel's out-of-memory killer
# stopped three of them on a 47 GB machine.
SIGNOFF_LANE_1 = mend-power-signoff-eco mend-fast-signoff-command
SIGNOFF_LANE_2 = mend-fast-signoff-eco mend-power-signoff-command
SIGNOFF_LANE_3 = $(POWER_OWN_CHECKS)
SIGNOFF_LANE_4 = $(FAST_OWN_CHECKS)
SIGNOFF_LANE_5 = $(COPY_OWN_CHECKS) own-check-faults
SIGNOFF_CHECKS = $(SIGNOFF_COMMANDS) $(OWN_CHECKS)

# Planted faults, on the 1.0625 GHz grade's layouts unless named for the
# other grade. The spare faults run on each grade's closed database, where
# the spare groups are placed.
OWN_CHECK_FAULTS = $(addprefix mend-power-,scan-shift-fails scan-view-fails check-clocks-fails loop-latency-fails \
	vt-share-fails check-floorplan-fails check-views-fails views-model-fails check-pair-fails check-pair-timing-fails \
	check-vt-swap-fails reset-ready-fails) \
	mend-power-spare-tie-fails mend-fast-spare-tie-fails mend-power-spare-clock-tie-fails mend-fast-spare-clock-tie-fails \
	mend-bench4-fails mend-trace-fails mend-tests-before mend-unit-power-fails

.PHONY: signoff signoff-command signoff-eco own-check-faults
signoff-command: $(PNR_DIR)/$(FINAL_STAGE).def $(PNR_DIR)/$(FINAL_STAGE).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FULL_DIR) $(SIGNOFF_FLAGS)

signoff-eco: $(PNR_DIR)/$(ECO_STAGE).def $(PNR_DIR)/$(ECO_STAGE).gds $(PNR_DIR)/$(FINAL_STAGE).def
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_ECO_DIR) $(SIGNOFF_FLAGS)

# Figures of both configurations into runs/signoff.csv, in runs of their
# own, because a release run compares its figures with that record
.PHONY: signoff-record
signoff-record: gds eco-gds lock-gds spare-gds metal-gds live-gds lock-synth metal-synth live-synth
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record_eco
	$(SIGNOFF) run $(LOCK_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record_lock
	$(MAKE) --no-print-directory signoff-record-spare signoff-record-live fast-signoff-record-grade fast-signoff-record-spare \
		fast-signoff-record-live

# The 1.2 GHz grade's two configurations, run for that grade (make
# fast-signoff-record-grade)
.PHONY: signoff-record-grade
signoff-record-grade: $(PNR_DIR)/$(FINAL_STAGE).gds $(PNR_DIR)/$(ECO_STAGE).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record
	$(SIGNOFF) run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_RUNS)/record_eco

own-check-faults:
	@failed=0; \
	for target in $(OWN_CHECK_FAULTS); do \
		if $(MAKE) --no-print-directory $$target; then echo "=== $$target passed"; \
		else echo "=== $$target FAILED"; failed=1; fi; \
	done; \
	exit $$failed

# Every check runs, whatever the one before it gave. The line of a check is
# its first failure, or else its last result line. The sign-off command's
# runs and the own checks go side by side in five lanes, each entry at four
# threads, so that a run takes about as long as the longest lane. Sign-off
# copies the project for its planted faults, so the lanes share no build
# step.
define signoff_entry
check=$${entry%@*}; stage=$${entry#*@}; \
args=""; \
if [ "$$stage" != "$$entry" ]; then \
	args="OWN_STAGE=$$stage CLOCK_CHECK_STAGE=$$stage FLOORPLAN_STAGE=$$stage TIMING_STAGE=$$stage"; \
fi; \
name=$$(echo $$entry | tr @ .); \
log=$(SIGNOFF_LOGS)/$$name.log; \
start=$$(date +%s); \
$(MAKE) --no-print-directory $$check $$args SIGNOFF_JOBS=4 > $$log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
case $$(echo $$check | sed 's/^\(mend-\)\?\(fast\|power\)-//') in \
	signoff-command|signoff-eco|signoff-lock|signoff-spare|signoff-metal|signoff-live) pattern='^SIGNOFF ' ;; \
	check-views) pattern='^check views [a-z]+ [a-z]+: (pass|FAIL)' ;; \
	lock-unit|metal-unit|live-unit) pattern='^UNIT (PASS|FAIL)' ;; \
	unit) pattern='^UNIT (PASS|FAIL)' ;; \
	live-model-check) pattern='^LOCK SEEDS thresh' ;; \
	check-clocks) pattern='^clock check .*: (pass|FAIL)' ;; \
	check-floorplan) pattern='^check floorplan: [0-9]+ passed' ;; \
	own-check-faults) pattern='^=== ' ;; \
	timing-paths) pattern='scan_en (setup|hold|latest)' ;; \
	check-pair) pattern='^pair check: (signal connectivity|router violations|routing|verdict)' ;; \
	check-pair-timing) pattern='^pair timing: verdict' ;; \
	*) pattern='[^[:space:]]' ;; \
esac; \
if [ $$status -eq 0 ]; then \
	result=pass; \
	line=$$(grep -E "$$pattern" $$log | tail -n 1); \
	if [ $$check = own-check-faults ]; then line="$$(grep -c '^=== .* passed' $$log) faults caught"; fi; \
else \
	result=FAIL; \
	line=$$(grep -E "$$pattern" $$log | grep "SIGNOFF\|FAIL" | tail -n 1); \
	if [ -z "$$line" ]; then line=$$(grep -m 1 "FAIL" $$log || grep -E '[^[:space:]]' $$log | tail -n 1); fi; \
fi; \
printf "%-30s %-4s %5d s  %s\n" $$entry $$result $$seconds "$$(echo "$$line" | cut -c 1-140)" > $(SIGNOFF_LOGS)/$$name.result
endef

# Both grades' layouts, and the 1.0625 GHz grade's hand-off of release 1.7
# (the power revision's 8_eco) that the drop-in checks compare them with,
# are built side by side, each in a make of its own.
.PHONY: signoff-layouts
signoff-layouts:
	@$(MAKE) --no-print-directory -j 3 mend-power-eco-gds mend-fast-eco-gds power-eco-gds
	@$(MAKE) --no-print-directory mend-power-gds mend-fast-gds

signoff: signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS); \
	rm -f $(SIGNOFF_LOGS)/*.result; \
	for lane in "$(SIGNOFF_LANE_1)" "$(SIGNOFF_LANE_2)" "$(SIGNOFF_LANE_3)" "$(SIGNOFF_LANE_4)" "$(SIGNOFF_LANE_5)"; do \
		( for entry in $$lane; do $(signoff_entry); cat $(SIGNOFF_LOGS)/$$name.result; done ) & \
	done; \
	wait; \
	echo "=== summary"; \
	passed=0; failed=0; \
	for entry in $(SIGNOFF_CHECKS); do \
		file=$(SIGNOFF_LOGS)/$$(echo $$entry | tr @ .).result; \
		if [ -f $$file ] && grep -q "^[^ ]* *pass " $$file; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		cat $$file 2>/dev/null || printf "%-30s FAIL  no result\n" $$entry; \
	done; \
	echo "$$passed passed, $$failed failed (logs in $(SIGNOFF_LOGS))"; \
	test $$failed -eq 0

# Worst paths of each mode at SS, worst slacks at SS and FF, and the scan
# enable's slack, tree and latest arrival in shift mode, on a stage's layout
# and parasitics. The database is not a prerequisite, so that
# a report never starts the back end again.
TIMING_STAGE ?= $(FINAL_STAGE)
TIMING_PATHS_DIR = $(OWN_DIR)/timing_paths
.PHONY: timing-paths
timing-paths:
	@mkdir -p $(TIMING_PATHS_DIR); status=0; \
	summary=$(TIMING_PATHS_DIR)/$(TIMING_STAGE).txt; rm -f $$summary; \
	for mode in func:$(FUNC_SDC) shift:$(SHIFT_SDC); do \
		for corner in ss ff; do \
			log=$(TIMING_PATHS_DIR)/$(TIMING_STAGE).$${mode%%:*}.$$corner.log; \
			TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$${mode%%:*} TIMING_SDC=$${mode#*:} TIMING_CORNER=$$corner \
				$(PNR) -no_init -exit scripts/timing_paths.tcl > $$log 2>&1 || { tail -n 3 $$log; status=1; }; \
			grep "^timing paths" $$log | tee -a $$summary; \
		done; \
	done; \
	exit $$status
