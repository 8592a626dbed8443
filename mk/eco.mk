# ============================================================================
# eco.mk : ECO revision sources and testbench runs
# ============================================================================
ECO_DIR        := $(BUILD)/eco
ECO_SRC        := $(ECO_DIR)/src
ECO_STAMP      := $(ECO_SRC)/.applied
ECO_PATCHES    := eco/rtl.patch eco/tb.patch
ECO_INPUTS     := $(sort $(wildcard rtl/*.sv tb/*.sv tb/sram/*.sv)) $(BENCH_DATA) $(ECO_PATCHES)
ECO_TEST       := eco_arb
ECO_TESTS      := $(BENCH_TESTS) $(ECO_TEST)
ECO_BENCH_JOBS ?= 4

.PHONY: eco-src eco-bench eco-bench-build eco-bench-base-check $(addprefix eco-bench-,$(ECO_TESTS))

# ============================================================================
# Patched copy
# ============================================================================
# The frozen rtl/ and tb/ are copied whole with the bench data, and each
# patch must apply without fuzz, so that a patch that no longer fits the
# frozen sources stops make instead of landing somewhere near.
$(ECO_STAMP): $(ECO_INPUTS)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@cp --parents $(BENCH_DATA) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --fuzz=0 --forward -i $(ROOT)/$$patch < /dev/null || \
	    { echo "FAIL  eco: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@touch $@

eco-src: $(ECO_STAMP) ## copy rtl/, tb/ and the bench data to build/eco/src and apply eco/

# ============================================================================
# Testbench on the ECO revision
# ============================================================================
# The same file list and options as the base bench, taken from the copy.
eco_copy        = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(ECO_SRC)/$(file)))
ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_BENCH_BIN  := $(ECO_BENCH_DIR)/obj/Vdcw_tb
ECO_BENCH_SRC  := $(call eco_copy,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB))

# $(call eco_bench_build,DIR,FILES)
define eco_bench_build
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -j $(ECO_BENCH_JOBS) -Wno-fatal --top-module dcw_tb \
	  -Mdir $(1)/obj $(2) \
	  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; exit 1)
endef

$(ECO_BENCH_BIN): $(ECO_STAMP)
	$(call eco_bench_build,$(ECO_BENCH_DIR),$(ECO_BENCH_SRC))

eco-bench-build: $(ECO_BENCH_BIN)

# Runs start in the copy, so that the bench reads its own data files.
$(addprefix eco-bench-,$(ECO_TESTS)): eco-bench-%: $(ECO_BENCH_BIN)
	@cd $(ECO_SRC) && timeout 120 $(ECO_BENCH_BIN) $(call bench_args,$*) > $(ECO_BENCH_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $(ECO_BENCH_DIR)/$*.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_BENCH_DIR)/$*.log; then \
	    echo "pass  $*"; \
	  else \
	    echo "FAIL  $* (see $(ECO_BENCH_DIR)/$*.log)"; grep -m 5 'BENCH FAIL' $(ECO_BENCH_DIR)/$*.log; exit 1; \
	  fi

eco-bench: $(ECO_BENCH_BIN) ## run every bench test and eco_arb on the ECO revision
	@failed=0; \
	  for test in $(ECO_TESTS); do \
	    $(MAKE) --no-print-directory eco-bench-$$test || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# ECO test against the base RTL
# ============================================================================
# The frozen RTL with the patched testbench must fail eco_arb on the port
# arbitration itself. A run that crashes, times out or fails only elsewhere
# does not count.
ECO_BASE_DIR   := $(ECO_DIR)/base-check
ECO_BASE_BIN   := $(ECO_BASE_DIR)/obj/Vdcw_tb
ECO_BASE_SRC   := $(BENCH_RTL) $(call eco_copy,$(BENCH_MODELS) $(BENCH_TB))

$(ECO_BASE_BIN): $(ECO_STAMP) $(BENCH_RTL)
	$(call eco_bench_build,$(ECO_BASE_DIR),$(ECO_BASE_SRC))

eco-bench-base-check: $(ECO_BASE_BIN) ## eco_arb must fail on the base RTL
	@cd $(ECO_SRC) && timeout 120 $(ECO_BASE_BIN) $(call bench_args,$(ECO_TEST)) > $(ECO_BASE_DIR)/$(ECO_TEST).log 2>&1; \
	  status=$$?; \
	  log=$(ECO_BASE_DIR)/$(ECO_TEST).log; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [[ "$$last" == "BENCH FAIL ("* ]] && grep -q 'BENCH FAIL.*held its lookup input' $$log; then \
	    echo "pass  $(ECO_TEST) fails on the base RTL:"; grep -m 1 'BENCH FAIL.*held its lookup input' $$log; \
	  else \
	    echo "FAIL  $(ECO_TEST) did not fail on the port arbitration of the base RTL (status $$status, see $$log)"; exit 1; \
	  fi
