# ============================================================================
# checks_eco.mk : the project's checks on the ECO revision
# ============================================================================
# The same checks as the base revision's, with the ECO bank's routed folder
# in the four bank places and rows of their own in the pending list. The
# walker is the same in both revisions, so its own checks serve both. The
# idle power check takes its dump span and activity from the ECO revision's
# RTL and testbench, since a held fill moves the workload's windows.
ECO_FINAL = FINAL_DIR_dcw_bank=$(ECO_LAYOUT)/final

.PHONY: checks-eco check-idle-eco checks-ir-eco

checks-ir-eco: ## static drop of the ECO top and the ECO bank
	$(MAKE) --no-print-directory checks-ir IR_TOP=dcw_top_eco IR_BANK=dcw_bank_eco IR_KEY=ir-sum-eco

checks-eco: ## flat timing, drop, clocks, idle power, scan, reset and frozen top of the ECO revision
	@failed=0; \
	  $(MAKE) --no-print-directory checks-flat $(ECO_FINAL) \
	    FLAT_WORK=$(FLAT_DIR)/dcw_top_eco FLAT_KEY=flat-dcw_top_eco || failed=1; \
	  $(if $(filter 1,$(CHECKS_IR)),$(MAKE) --no-print-directory checks-ir-eco || failed=1;) \
	  for level in dcw_bank dcw_top; do \
	    $(MAKE) --no-print-directory check-clock-$$level $(ECO_FINAL) CLOCK_DIR=$(BUILD)/clockcheck-eco \
	      CLOCK_KEY_$$level=clock-ports-$${level}_eco || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory check-idle-eco || failed=1; \
	  $(MAKE) --no-print-directory checks-scan-eco || failed=1; \
	  $(MAKE) --no-print-directory check-eco-top-frozen || failed=1; \
	  $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_RESET=$(ECO_SRC)/rtl/dcw_reset_sync.sv \
	    XCHECK_DIR=$(CHECKS_DIR)/xcheck-eco XCHECK_KEY=xcheck-eco || failed=1; \
	  exit $$failed

check-idle-eco: ## idle power of the ECO revision
	$(MAKE) --no-print-directory checks-idle $(ECO_FINAL) IDLE_WORK=$(IDLE_DIR)/run-eco \
	  IDLE_RTL_FILES="$(ECO_BENCH_SRC)" IDLE_TB="$(call eco_copy,$(BENCH_TB))" IDLE_KEY=idle-power-eco
