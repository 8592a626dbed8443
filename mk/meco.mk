# ============================================================================
# meco.mk : metal ECO revision sources and testbench runs
# ============================================================================
MECO_DIR        := $(BUILD)/meco
MECO_SRC        := $(MECO_DIR)/src
MECO_STAMP      := $(MECO_SRC)/.applied
MECO_PATCHES    := eco/meco_rtl.patch eco/meco_tb.patch
MECO_TESTS      := $(ECO_TESTS)
MECO_FAILURE    := held its lookup input in f+7 f+8, expected f+11 f+12

.PHONY: meco-src meco-bench meco-bench-build meco-bench-eco-build meco-bench-eco-check \
        $(addprefix meco-bench-,$(MECO_TESTS))

# ============================================================================
# Patched copy
# ============================================================================
# The metal ECO patches apply to the ECO revision's patched copy, without
# fuzz, as the ECO patches do to the frozen sources.
$(MECO_STAMP): $(ECO_STAMP) $(MECO_PATCHES)
	@rm -rf $(MECO_SRC)
	@mkdir -p $(MECO_SRC)
	@cp -r $(ECO_SRC)/. $(MECO_SRC)/
	@rm -f $@
	@for patch in $(MECO_PATCHES); do \
	  echo "meco: applying $$patch"; \
	  patch -d $(MECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --forward -i $(ROOT)/$$patch < /dev/null || \
	    { echo "FAIL  meco: $$patch does not apply to the ECO sources"; exit 1; }; \
	done
	@touch $@

meco-src: $(MECO_STAMP) ## copy build/eco/src to build/meco/src and apply the metal ECO patches

# ============================================================================
# Testbench on the metal ECO revision
# ============================================================================
meco_copy       = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(MECO_SRC)/$(file)))
MECO_BENCH_DIR  := $(MECO_DIR)/bench
MECO_BENCH_BIN  := $(MECO_BENCH_DIR)/obj/Vdcw_tb
MECO_BENCH_SRC  := $(call meco_copy,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB))

$(MECO_BENCH_BIN): $(MECO_STAMP)
	$(call eco_bench_build,$(MECO_BENCH_DIR),$(MECO_BENCH_SRC))

meco-bench-build: $(MECO_BENCH_BIN)

$(addprefix meco-bench-,$(MECO_TESTS)): meco-bench-%: $(MECO_BENCH_BIN)
	@cd $(MECO_SRC) && timeout 120 $(MECO_BENCH_BIN) $(call bench_args,$*) > $(MECO_BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(MECO_BENCH_DIR)/$*.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(MECO_BENCH_DIR)/$*.log; then \
	    echo "pass  $*"; \
	  else \
	    echo "FAIL  $* (see $(MECO_BENCH_DIR)/$*.log)"; grep -m 5 'BENCH FAIL' $(MECO_BENCH_DIR)/$*.log; exit 1; \
	  fi

meco-bench: $(MECO_BENCH_BIN) ## run every bench test and eco_arb on the metal ECO revision
	@failed=0; \
	  for test in $(MECO_TESTS); do \
	    $(MAKE) --no-print-directory meco-bench-$$test || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# Metal ECO test against the ECO RTL
# ============================================================================
# The four-cycle ECO RTL with the metal ECO testbench must fail eco_arb on
# the first fill hold, which comes four cycles early. A run that crashes,
# times out or fails only elsewhere does not count.
MECO_ECO_DIR    := $(MECO_DIR)/eco-check
MECO_ECO_BIN    := $(MECO_ECO_DIR)/obj/Vdcw_tb
MECO_ECO_SRC    := $(call eco_copy,$(BENCH_RTL)) $(call meco_copy,$(BENCH_MODELS) $(BENCH_TB))

$(MECO_ECO_BIN): $(MECO_STAMP)
	$(call eco_bench_build,$(MECO_ECO_DIR),$(MECO_ECO_SRC))

meco-bench-eco-build: $(MECO_ECO_BIN)

meco-bench-eco-check: $(MECO_ECO_BIN) ## eco_arb of the metal ECO must fail on the ECO RTL
	@cd $(MECO_SRC) && timeout 120 $(MECO_ECO_BIN) $(call bench_args,$(ECO_TEST)) > $(MECO_ECO_DIR)/$(ECO_TEST).log 2>&1; \
	  status=$$?; \
	  log=$(MECO_ECO_DIR)/$(ECO_TEST).log; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [[ "$$last" == "BENCH FAIL ("* ]] && grep -q 'BENCH FAIL.*$(MECO_FAILURE)' $$log; then \
	    echo "pass  $(ECO_TEST) of the metal ECO fails on the ECO RTL:"; grep -m 1 'BENCH FAIL.*$(MECO_FAILURE)' $$log; \
	  else \
	    echo "FAIL  $(ECO_TEST) of the metal ECO did not fail on the fill hold of the ECO RTL (status $$status, see $$log)"; exit 1; \
	  fi
