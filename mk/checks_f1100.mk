# ============================================================================
# checks_f1100.mk : the project's checks on the 1.1 GHz speed grade
# ============================================================================
# The base revision's checks, on the grade's own levels with their rows in
# the pending list. The grade builds the base RTL, so the four-state run is
# the base's with a row of its own, and the idle power run takes the base
# testbench at the grade's period.

.PHONY: checks-f1100 check-idle-f1100 checks-ir-f1100

checks-ir-f1100: ## static drop of the 1.1 GHz top and its partitions
	$(MAKE) --no-print-directory checks-ir IR_TOP=dcw_top_f1100 IR_BANK=dcw_bank_f1100 \
	  IR_WALKER=dcw_walker_f1100 IR_KEY=ir-sum-f1100

checks-f1100: ## floorplan, reset, scan, SLVT, flat timing, drop, clocks and idle power of the 1.1 GHz grade
	@failed=0; \
	  for level in $(CHECK_GRADE_LEVELS); do \
	    $(MAKE) --no-print-directory check-floorplan-$$level || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory xcheck XCHECK_DIR=$(CHECKS_DIR)/xcheck-f1100 XCHECK_KEY=xcheck-f1100 || failed=1; \
	  for level in $(CHECK_GRADE_LEVELS); do \
	    $(MAKE) --no-print-directory check-scan-$$level || failed=1; \
	  done; \
	  for level in $(CHECK_GRADE_LEVELS); do \
	    $(MAKE) --no-print-directory check-vt-$$level || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory checks-flat FLAT_LEVEL=dcw_top_f1100 || failed=1; \
	  $(if $(filter 1,$(CHECKS_IR)),$(MAKE) --no-print-directory checks-ir-f1100 || failed=1;) \
	  for level in $(CHECK_GRADE_LEVELS); do \
	    $(MAKE) --no-print-directory check-clock-$$level || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory check-idle-f1100 || failed=1; \
	  exit $$failed

check-idle-f1100: ## idle power of the 1.1 GHz grade
	$(MAKE) --no-print-directory checks-idle IDLE_LEVEL=dcw_top_f1100 IDLE_PERIOD_NS=0.909 \
	  IDLE_WORK=$(IDLE_DIR)/run-f1100 IDLE_KEY=idle-power-f1100
