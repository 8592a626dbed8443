# ============================================================================
# checks_clock.mk : clock arrival at the port registers of each level
# ============================================================================
include tools/checks_clock.mk

CLOCK_DIR          := $(BUILD)/clockcheck
CLOCK_STAGE        ?= final
CLOCK_CORNERS      ?= SS FF
CLOCK_LEVELS       := dcw_bank dcw_walker dcw_top
CLOCK_GRADE_LEVELS := $(CHECK_GRADE_LEVELS)

# The clock ports are the roots of the trees, and the scan ports carry no
# data while scan_en is held at 0.
CLOCK_SKIP := clk clk_reg scan_*

# ============================================================================
# Routed netlists and parasitics of each level
# ============================================================================
clock_file = $(or $(FINAL_DIR_$(1)),$(BUILD)/$(1)/$(CLOCK_STAGE))/$(1).$(2)

CLOCK_NETLISTS_dcw_top    = $(call clock_file,dcw_top,v) $(call clock_file,dcw_bank,v) $(call clock_file,dcw_walker,v)
CLOCK_NETLISTS_dcw_bank   = $(call clock_file,dcw_bank,v)
CLOCK_NETLISTS_dcw_walker = $(call clock_file,dcw_walker,v)

# pairs of instance and parasitics, "-" for the level's own
CLOCK_SPEFS_dcw_top    = - $(call clock_file,dcw_top,spef) \
                         u_walker $(call clock_file,dcw_walker,spef) \
                         $(foreach bank,0 1 2 3,u_bank$(bank) $(call clock_file,dcw_bank,spef))
CLOCK_SPEFS_dcw_bank   = - $(call clock_file,dcw_bank,spef)
CLOCK_SPEFS_dcw_walker = - $(call clock_file,dcw_walker,spef)

# the grade's levels, the top with its own partitions
CLOCK_NETLISTS_dcw_top_f1100    = $(call clock_file,dcw_top_f1100,v) $(call clock_file,dcw_bank_f1100,v) \
                                  $(call clock_file,dcw_walker_f1100,v)
CLOCK_NETLISTS_dcw_bank_f1100   = $(call clock_file,dcw_bank_f1100,v)
CLOCK_NETLISTS_dcw_walker_f1100 = $(call clock_file,dcw_walker_f1100,v)

CLOCK_SPEFS_dcw_top_f1100    = - $(call clock_file,dcw_top_f1100,spef) \
                               u_walker $(call clock_file,dcw_walker_f1100,spef) \
                               $(foreach bank,0 1 2 3,u_bank$(bank) $(call clock_file,dcw_bank_f1100,spef))
CLOCK_SPEFS_dcw_bank_f1100   = - $(call clock_file,dcw_bank_f1100,spef)
CLOCK_SPEFS_dcw_walker_f1100 = - $(call clock_file,dcw_walker_f1100,spef)

# ============================================================================
# Scopes, root gates and clocks
# ============================================================================
# The top measures its own ports and then each partition's ports with the
# whole tree above them. A scope pairs an instance ("-" for the level's own
# ports) with the root gate that clocks it.
CLOCK_PARTITIONS_dcw_top    := u_walker u_bank0 u_bank1 u_bank2 u_bank3
CLOCK_PARTITIONS_dcw_bank   :=
CLOCK_PARTITIONS_dcw_walker :=

CLOCK_SCOPES_dcw_top    = - u_core_gate $(foreach instance,$(CLOCK_PARTITIONS_dcw_top),$(instance) u_root_gate)
CLOCK_SCOPES_dcw_bank   = - u_root_gate
CLOCK_SCOPES_dcw_walker = - u_root_gate

CLOCK_CLOCKS_dcw_top    := clk clk_reg
CLOCK_CLOCKS_dcw_bank   := clk
CLOCK_CLOCKS_dcw_walker := clk

# The grade's levels have the same instances and gates as their modules.
$(foreach level,$(CLOCK_GRADE_LEVELS),$(foreach table,PARTITIONS SCOPES CLOCKS, \
  $(eval CLOCK_$(table)_$(level) = $$(CLOCK_$(table)_$(patsubst %_f1100,%,$(level))))))

# ============================================================================
# Sessions and judgement
# ============================================================================
# $(call clock_session,LEVEL,CORNER): a session that fails is judged by its log
define clock_session
	@echo "$(1): clock arrival at the port registers, func mode at $(2)"
	@CLOCK_TOP=$(call module_of,$(1)) CLOCK_LIBS="$(strip $(call flat_libs,$(2)))" \
	  CLOCK_NETLISTS="$(strip $(CLOCK_NETLISTS_$(1)))" \
	  CLOCK_SPEFS="$(strip $(CLOCK_SPEFS_$(1)))" CLOCK_SDC=constraints/$(1).func.sdc \
	  CLOCK_SCOPES="$(strip $(CLOCK_SCOPES_$(1)))" CLOCK_SKIP="$(CLOCK_SKIP)" \
	  $(call clock_sta,$(CLOCK_DIR)/$(1)/func_$(2).log) || true

endef

# $(call clock_judge,LEVEL,LOGS,PENDING): figures and limits of one level,
# whose own scope is named after its module
clock_judge = $(CHECKS_PYTHON) -B $(ROOT)/scripts/check_clock_ports.py $(call module_of,$(1)) $(2) \
                $(if $(CLOCK_PARTITIONS_$(1)),--scopes $(CLOCK_PARTITIONS_$(1))) \
                --clocks $(CLOCK_CLOCKS_$(1)) --key $(or $(CLOCK_KEY_$(1)),clock-ports-$(1)) --pending $(3)

.PHONY: checks-clock checks-clock-selftest $(addprefix check-clock-,$(CLOCK_LEVELS) $(CLOCK_GRADE_LEVELS))

$(addprefix check-clock-,$(CLOCK_LEVELS) $(CLOCK_GRADE_LEVELS)): check-clock-%:
	@rm -rf $(CLOCK_DIR)/$* && mkdir -p $(CLOCK_DIR)/$*
	$(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$*,$(corner)))
	@$(call clock_judge,$*,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$*/func_$(corner).log),$(CHECKS_PENDING))

checks-clock: ## clock arrival and root-gate insertion at the port registers of each level
	@failed=0; \
	  for level in $(CLOCK_LEVELS); do \
	    $(MAKE) --no-print-directory check-clock-$$level || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# Self-test on bad inputs
# ============================================================================
# The cases hold session logs written by hand. Rows go to a pending file of
# their own, and expect_fail keeps its logs here too.
CLOCK_SELFTEST_DIR := $(CLOCK_DIR)/selftest
CLOCK_CASES        := tests/cases/clock_ports

checks-clock-selftest: SELFTEST_DIR := $(CLOCK_SELFTEST_DIR)
checks-clock-selftest: ## the clock port check seen to fail on bad inputs
	@rm -rf $(CLOCK_SELFTEST_DIR) && mkdir -p $(CLOCK_SELFTEST_DIR)

# figures within the walker's budget
	@echo "selftest: clock-good"
	@$(call clock_judge,dcw_walker,$(CLOCK_CASES)/good/func_SS.log $(CLOCK_CASES)/good/func_FF.log,$(CLOCK_SELFTEST_DIR)/pending) \
	  > $(CLOCK_SELFTEST_DIR)/clock-good.log 2>&1 && grep -q '^pass  clock ports dcw_walker' $(CLOCK_SELFTEST_DIR)/clock-good.log || \
	  { echo "  SELFTEST FAIL: good figures not passed (see $(CLOCK_SELFTEST_DIR)/clock-good.log)"; exit 1; }
	@echo "  passes as it must: $$(grep '^pass' $(CLOCK_SELFTEST_DIR)/clock-good.log)"

# walker root gate 141 ps before its port registers at SS
	$(call expect_fail,clock-gate-late,$(call clock_judge,dcw_walker,$(CLOCK_CASES)/gate_late/func_SS.log \
	  $(CLOCK_CASES)/gate_late/func_FF.log,$(CLOCK_SELFTEST_DIR)/pending),FAIL  clock ports dcw_walker: dcw_walker root gate to port registers 141)

# the same late gate in the walker of the top
	$(call expect_fail,clock-top-gate-late,$(call clock_judge,dcw_top,$(CLOCK_CASES)/top_gate_late/func_SS.log, \
	  $(CLOCK_SELFTEST_DIR)/pending),FAIL  clock ports dcw_top: u_walker root gate to port registers 141)

# no register behind the bank's ports
	$(call expect_fail,clock-no-registers,$(call clock_judge,dcw_bank,$(CLOCK_CASES)/no_registers/func_SS.log, \
	  $(CLOCK_SELFTEST_DIR)/pending),FAIL  clock ports dcw_bank: cannot check.*no port registers found)

# a figure line cut short
	$(call expect_fail,clock-unparsed,$(call clock_judge,dcw_walker,$(CLOCK_CASES)/unparsed/func_SS.log, \
	  $(CLOCK_SELFTEST_DIR)/pending),FAIL  clock ports dcw_walker: cannot check.*cannot parse)

# a session that stopped before its end
	$(call expect_fail,clock-stopped,$(call clock_judge,dcw_walker,$(CLOCK_CASES)/stopped/func_SS.log, \
	  $(CLOCK_SELFTEST_DIR)/pending),FAIL  clock ports dcw_walker: cannot check.*the timer stopped)

# no log at all
	$(call expect_fail,clock-no-log,$(call clock_judge,dcw_walker,$(CLOCK_SELFTEST_DIR)/absent/func_SS.log, \
	  $(CLOCK_SELFTEST_DIR)/pending),FAIL  clock ports dcw_walker: cannot check.*no log)

# no routed netlist or parasitics for the timer
	$(call expect_fail,clock-unbuilt,$(MAKE) --no-print-directory check-clock-dcw_walker CLOCK_STAGE=unbuilt \
	  CLOCK_DIR=$(CLOCK_SELFTEST_DIR)/unbuilt CHECKS_PENDING=$(CLOCK_SELFTEST_DIR)/pending,FAIL  clock ports dcw_walker: cannot check.*cannot run)

	@echo "selftest: rows written for the bad inputs"
	@sed 's/^/  /' $(CLOCK_SELFTEST_DIR)/pending
