# ============================================================================
# checks_meco.mk : the project's checks on the metal ECO revision
# ============================================================================
# The ECO revision's checks, with the metal ECO bank's routed folder in the
# four bank places and the metal ECO revision's RTL and testbench.
MECO_FINAL = FINAL_DIR_dcw_bank=$(MECO_LAYOUT)/final

.PHONY: checks-meco check-idle-meco checks-ir-meco

checks-ir-meco: ## static drop of the metal ECO top and the metal ECO bank
	$(MAKE) --no-print-directory checks-ir IR_TOP=dcw_top_meco IR_BANK=dcw_bank_meco IR_KEY=ir-sum-meco

checks-meco: ## flat timing, drop, clocks, idle power, scan, reset, cell count and frozen top of the metal ECO revision
	@failed=0; \
	  $(MAKE) --no-print-directory checks-flat $(MECO_FINAL) \
	    FLAT_WORK=$(FLAT_DIR)/dcw_top_meco FLAT_KEY=flat-dcw_top_meco || failed=1; \
	  $(if $(filter 1,$(CHECKS_IR)),$(MAKE) --no-print-directory checks-ir-meco || failed=1;) \
	  for level in dcw_bank dcw_top; do \
	    $(MAKE) --no-print-directory check-clock-$$level $(MECO_FINAL) CLOCK_DIR=$(BUILD)/clockcheck-meco \
	      CLOCK_KEY_$$level=clock-ports-$${level}_meco || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory check-idle-meco || failed=1; \
	  $(MAKE) --no-print-directory checks-scan-meco || failed=1; \
	  $(MAKE) --no-print-directory meco-count || failed=1; \
	  $(MAKE) --no-print-directory check-meco-top-frozen || failed=1; \
	  $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(MECO_SRC)/rtl XCHECK_RESET=$(MECO_SRC)/rtl/dcw_reset_sync.sv \
	    XCHECK_DIR=$(CHECKS_DIR)/xcheck-meco XCHECK_KEY=xcheck-meco || failed=1; \
	  exit $$failed

check-idle-meco: ## idle power of the metal ECO revision
	$(MAKE) --no-print-directory checks-idle $(MECO_FINAL) IDLE_WORK=$(IDLE_DIR)/run-meco \
	  IDLE_RTL_FILES="$(MECO_BENCH_SRC)" IDLE_TB="$(call meco_copy,$(BENCH_TB))" IDLE_KEY=idle-power-meco
