# ============================================================================
# checks_idle.mk : standard-cell idle power against the workload
# ============================================================================
include tools/checks_idle.mk

IDLE_DIR       := $(BUILD)/idle
IDLE_WORK      ?= $(IDLE_DIR)/run
IDLE_KEY       ?= idle-power
IDLE_THREADS   ?= 3
IDLE_CORNER    ?= TT
IDLE_LEVEL     ?= dcw_top
IDLE_SDC       ?= constraints/$(IDLE_LEVEL).func.sdc
IDLE_PERIOD_NS ?= 1
IDLE_MARGIN    ?= 100
IDLE_SCOPE     := idle_power_tb/bench/dut
IDLE_CHECK      = $(CHECKS_PYTHON) -B $(ROOT)/scripts/check_idle_power.py

.PHONY: checks-idle checks-idle-selftest

# ============================================================================
# Simulation files
# ============================================================================
# The netlist run takes every level's routed netlist with the SRAM models
# behind them. The RTL run only places the dump, and the windows are taken
# from the netlist run's own figures.
IDLE_MODELS     := $(IDLE_DIR)/models/cells.v
IDLE_TB         ?= $(BENCH_TB)
IDLE_RTL_FILES  ?= $(BENCH_RTL) $(BENCH_MODELS) $(IDLE_TB)
IDLE_GATE_FILES  = $(IDLE_MODELS) $(CHECK_SRAM_MODELS) $(FLAT_NETLISTS_$(IDLE_LEVEL)) \
                   rtl/dcw_pkg.sv $(IDLE_TB) tests/idle_power_tb.sv
IDLE_LAYOUT      = $(FLAT_NETLISTS_$(IDLE_LEVEL)) $(filter-out - u_%,$(FLAT_SPEFS_$(IDLE_LEVEL))) $(IDLE_SDC)

$(IDLE_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) -B scripts/cell_models.py $@ $(CHECK_CELL_MODELS)

# ============================================================================
# Power of both windows
# ============================================================================
# $(call idle_power,WORK,PENDING,KEY): a timer session for each window of
# WORK/gate.log on WORK/workload.vcd, then the ratio. A session that fails
# is judged by its log.
define idle_power
$(IDLE_CHECK) windows $(1)/gate.log $(1)/workload.vcd > $(1)/windows.txt || \
	  fail "$$(cat $(1)/windows.txt)"; \
	while read -r window first last; do \
	  echo "$(IDLE_LEVEL): power of the $$window window at $(IDLE_CORNER)"; \
	  POWER_TOP=$(call module_of,$(IDLE_LEVEL)) POWER_LIBS="$(strip $(call flat_libs,$(IDLE_CORNER)))" \
	    POWER_NETLISTS="$(strip $(FLAT_NETLISTS_$(IDLE_LEVEL)))" POWER_SPEFS="$(strip $(FLAT_SPEFS_$(IDLE_LEVEL)))" \
	    POWER_SDC=$(IDLE_SDC) POWER_VCD=$(1)/workload.vcd POWER_SCOPE=$(IDLE_SCOPE) \
	    POWER_WINDOW="$$window $$first $$last" $(call idle_sta,$(1)/$$window.log) || true; \
	done < $(1)/windows.txt; \
	$(IDLE_CHECK) judge $(1)/gate.log --idle $(1)/idle.log --busy $(1)/busy.log \
	  --corner $(IDLE_CORNER) --period-ns $(IDLE_PERIOD_NS) --pending $(2) --key $(3)
endef

# ============================================================================
# Workload on the routed netlists
# ============================================================================
checks-idle: $(IDLE_MODELS) ## standard-cell idle power at most 15% of the workload's
	@rm -rf $(IDLE_WORK) && mkdir -p $(IDLE_WORK)
	@fail() { echo "FAIL  idle power: $$1"; $(call checks_row,$(IDLE_KEY),"$$1"); exit 1; }; \
	  for path in $(IDLE_LAYOUT); do \
	    [ -f $$path ] || fail "cannot run, no file $${path#$(ROOT)/}"; \
	  done; \
	  echo "$(IDLE_LEVEL): workload on the RTL, for the dump span"; \
	  $(call idle_rtl_sim,$(IDLE_WORK)/rtl.log,dcw_tb,$(IDLE_RTL_FILES),+test=workload +period_ns=$(IDLE_PERIOD_NS)) || \
	    fail "cannot run, the RTL workload run failed (see $(IDLE_WORK:$(ROOT)/%=%)/rtl.log)"; \
	  span=$$($(IDLE_CHECK) span $(IDLE_WORK)/rtl.log --margin $(IDLE_MARGIN)) || fail "$$span"; \
	  read -r from to <<< "$$span"; \
	  echo "$(IDLE_LEVEL): workload on the routed netlists, dump from $$from to $$to ns"; \
	  start=$$SECONDS; \
	  $(call idle_gate_sim,$(IDLE_WORK)/gate.log,idle_power_tb,$(IDLE_GATE_FILES), \
	    +test=workload +period_ns=$(IDLE_PERIOD_NS) +dump_from_ns=$$from +dump_to_ns=$$to +dump=$(IDLE_WORK)/workload.vcd) || \
	    fail "cannot run, the netlist workload run failed (see $(IDLE_WORK:$(ROOT)/%=%)/gate.log)"; \
	  echo "$(IDLE_LEVEL): netlist run took $$((SECONDS - start)) s, dump of $$(du -m $(IDLE_WORK)/workload.vcd | cut -f1) MB"; \
	  $(call idle_power,$(IDLE_WORK),$(CHECKS_PENDING),$(IDLE_KEY))

# ============================================================================
# Self-test on bad inputs
# ============================================================================
# The judgement alone runs on the cases, and the whole power step on a copy
# of the last netlist run's log with the two windows exchanged. Rows go to a
# pending file of the self-test's own.
IDLE_CASES := tests/cases/idle_power

checks-idle-selftest: SELFTEST_DIR := $(IDLE_DIR)/selftest
checks-idle-selftest: ## the idle power check seen to fail on bad inputs
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/swapped

# idle window in which the design stayed busy
	$(call expect_fail,idle-busy,$(IDLE_CHECK) judge $(IDLE_CASES)/workload.log \
	  --idle $(IDLE_CASES)/idle_is_busy.log --busy $(IDLE_CASES)/busy.log \
	  --pending $(SELFTEST_DIR)/pending --key idle-busy,FAIL  idle power: .*ratio [0-9.]+% over 15%)

# dump names that match no net of the busy window
	$(call expect_fail,idle-unannotated,$(IDLE_CHECK) judge $(IDLE_CASES)/workload.log \
	  --idle $(IDLE_CASES)/idle.log --busy $(IDLE_CASES)/busy_unannotated.log \
	  --pending $(SELFTEST_DIR)/pending --key idle-unannotated,FAIL  idle power: .*busy window has 0.0% of pins annotated)

# idle and busy windows exchanged in the netlist run's log
	@[ -f $(IDLE_WORK)/gate.log ] && [ -f $(IDLE_WORK)/workload.vcd ] || \
	  { echo "  SELFTEST FAIL: no netlist run in $(IDLE_WORK:$(ROOT)/%=%), make checks-idle first"; exit 1; }
	@sed -E -e 's/^FIGURE idle_/FIGURE swap_/' -e 's/^FIGURE busy_/FIGURE idle_/' -e 's/^FIGURE swap_/FIGURE busy_/' \
	  $(IDLE_WORK)/gate.log > $(SELFTEST_DIR)/swapped/gate.log
	@ln -s $(IDLE_WORK)/workload.vcd $(SELFTEST_DIR)/swapped/workload.vcd
	$(call expect_fail,idle-swapped,( fail() { echo "FAIL  idle power: $$1"; exit 1; }; \
	  $(call idle_power,$(SELFTEST_DIR)/swapped,$(SELFTEST_DIR)/pending,idle-swapped) ),FAIL  idle power: .*ratio [0-9.]+% over 15%)

# no routed netlist or parasitics
	$(call expect_fail,idle-unbuilt,$(MAKE) --no-print-directory checks-idle FLAT_STAGE=unbuilt \
	  IDLE_WORK=$(SELFTEST_DIR)/unbuilt CHECKS_PENDING=$(SELFTEST_DIR)/pending,cannot run)

	@echo "selftest: rows written for the bad inputs"
	@sed 's/^/  /' $(SELFTEST_DIR)/pending
