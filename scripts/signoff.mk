# Whole sign-off: the sign-off command on the final layout, then our own checks

include scripts/netlist_sim.mk

SIGNOFF_FULL_DIR = $(SIGNOFF_RUNS)/full
SIGNOFF_JOBS = 8
SIGNOFF_ARGS = -j $(SIGNOFF_JOBS) --out $(SIGNOFF_FULL_DIR)
SIGNOFF_LOGS = $(OWN_DIR)/signoff
SIGNOFF_CHECKS = signoff-command scan-shift bench4 check-clocks loop-latency-rtl loop-latency-netlist \
	vt-share-final check-floorplan

.PHONY: signoff signoff-command
signoff-command: $(PNR_DIR)/$(FINAL_STAGE).def $(PNR_DIR)/$(FINAL_STAGE).gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# Every check runs, whatever the one before it gave. The line of a check is
# its first failure, or else its last result line.
signoff: gds
	@mkdir -p $(SIGNOFF_LOGS); \
	passed=0; failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
		log=$(SIGNOFF_LOGS)/$$check.log; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check > $$log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		case $$check in \
			signoff-command) pattern='^SIGNOFF ' ;; \
			check-clocks) pattern='^clock check .*: (pass|FAIL)' ;; \
			check-floorplan) pattern='^check floorplan: [0-9]+ passed' ;; \
			*) pattern='[^[:space:]]' ;; \
		esac; \
		if [ $$status -eq 0 ]; then \
			passed=$$((passed + 1)); result=pass; \
			line=$$(grep -E "$$pattern" $$log | tail -n 1); \
		else \
			failed=$$((failed + 1)); result=FAIL; \
			line=$$(grep -E "$$pattern" $$log | grep "SIGNOFF\|FAIL" | tail -n 1); \
			if [ -z "$$line" ]; then line=$$(grep -m 1 "FAIL" $$log || grep -E '[^[:space:]]' $$log | tail -n 1); fi; \
		fi; \
		printf "%-21s %-4s %5d s  %s\n" $$check $$result $$seconds "$$(echo "$$line" | cut -c 1-150)"; \
	done; \
	echo "$$passed passed, $$failed failed (logs in $(SIGNOFF_LOGS))"; \
	test $$failed -eq 0
