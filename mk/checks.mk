# ============================================================================
# checks.mk : floorplan, scan, reset and threshold checks of the project
# ============================================================================
include tools/checks.mk

CHECKS_DIR     := $(BUILD)/checks
CHECKS_PENDING ?= $(ROOT)/signoff/pending
CHECKS_PYTHON  ?= python3
CHECK_LEVELS   := dcw_bank dcw_walker dcw_top
CHECK_LAYOUT   ?= 3_place

# The 1.1 GHz speed grade builds the same modules as levels of their own,
# with their files in the levels' folders and rows of their own. Each
# level's checks are made for these too, and make checks-f1100 runs them.
CHECK_GRADE_LEVELS := dcw_bank_f1100 dcw_walker_f1100 dcw_top_f1100

# $(call checks_row,KEY[,REASON]): set or clear a row of signoff/pending.
# The checks read what the flow has built and build nothing themselves, so
# a missing layout fails the check instead of starting the flow.
checks_row = $(CHECKS_PYTHON) -B $(ROOT)/scripts/pending.py $(CHECKS_PENDING) $(1) $(2)

.PHONY: checks checks-floorplan checks-scan checks-vt checks-flat checks-ir xcheck checks-selftest

# The drop sums read the top's sign-off report, so make signoff runs them
# after the tops with CHECKS_IR=0 for the checks beside them.
CHECKS_IR ?= 1

checks: ## run every project check, floorplan, reset, scan, SLVT, flat timing, drop, clocks and idle power
	@failed=0; \
	  for target in checks-floorplan xcheck checks-scan checks-vt checks-flat $(if $(filter 1,$(CHECKS_IR)),checks-ir) checks-clock checks-idle; do \
	    $(MAKE) --no-print-directory $$target || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# Floorplan and scan targets of the placed layout
# ============================================================================
.PHONY: $(addprefix check-floorplan-,$(CHECK_LEVELS) $(CHECK_GRADE_LEVELS))

# The top is checked against the partition LEFs that its flow used, the
# routed views where they exist and the placed abstracts before that. The
# views carry the module's name in the level's folder.
partition_lef = $(firstword $(wildcard $(BUILD)/$(1)/views/$(call module_of,$(1)).lef $(BUILD)/$(1)/$(call module_of,$(1)).lef) \
                  $(BUILD)/$(1)/views/$(call module_of,$(1)).lef)
CHECK_LEFS_dcw_top       = $(foreach part,dcw_bank dcw_walker,--lef $(call partition_lef,$(part)))
CHECK_LEFS_dcw_top_f1100 = $(foreach part,dcw_bank_f1100 dcw_walker_f1100,--lef $(call partition_lef,$(part)))

# A grade level is checked as its module, from its own netlist, chain order
# and settings.
check_grade_files = --synth $(call synth_netlist,$(1)) --chains $(BUILD)/$(1)/scan_chains.txt \
                    --config $(ROOT)/flow/$(1)/config.mk --key floorplan-$(1)
$(foreach level,$(CHECK_GRADE_LEVELS),$(eval CHECK_FILES_$(level) = $$(call check_grade_files,$(level))))

$(addprefix check-floorplan-,$(CHECK_LEVELS) $(CHECK_GRADE_LEVELS)): check-floorplan-%:
	@$(if $(CHECK_FILES_$*),echo "$*: the $(call module_of,$*) module in build/$*")
	@$(CHECKS_PYTHON) -B scripts/check_floorplan.py $(call module_of,$*) --root $(ROOT) \
	  --def $(BUILD)/$*/$(CHECK_LAYOUT).def $(CHECK_LEFS_$*) $(CHECK_FILES_$*) --pending $(CHECKS_PENDING)

checks-floorplan: ## hold each placed level to the floorplan and scan targets
	@failed=0; \
	  for level in $(CHECK_LEVELS); do \
	    $(MAKE) --no-print-directory check-floorplan-$$level || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# Four-state reset and idle simulation of the RTL
# ============================================================================
XCHECK_DIR   := $(CHECKS_DIR)/xcheck
XCHECK_KEY   ?= xcheck
XCHECK_RTL   ?= rtl
XCHECK_RESET ?= rtl/dcw_reset_sync.sv
XCHECK_FILES  = $(XCHECK_RTL)/dcw_pkg.sv \
                $(filter-out %/dcw_pkg.sv %/dcw_reset_sync.sv,$(sort $(wildcard $(XCHECK_RTL)/*.sv))) \
                $(XCHECK_RESET) \
                $(sort $(wildcard tb/sram/*.sv)) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                tests/xcheck_tb.sv

xcheck: ## four-state simulation of the control outputs after reset and in idle
	@mkdir -p $(XCHECK_DIR)
	@$(call xcheck_sim,$(XCHECK_DIR)/xcheck.log,$(XCHECK_FILES)); \
	  status=$$?; \
	  grep -o 'xcheck: .*' $(XCHECK_DIR)/xcheck.log | sort -u | head -20; \
	  result=$$(grep -E '^XCHECK (PASS|FAIL)' $(XCHECK_DIR)/xcheck.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$${result#XCHECK PASS}" != "$$result" ]; then \
	    echo "pass  xcheck: $${result#XCHECK PASS: }"; \
	    $(call checks_row,$(XCHECK_KEY)); \
	  else \
	    reason="$${result:-no result, see $(XCHECK_DIR:$(ROOT)/%=%)/xcheck.log}, $$(grep -o 'xcheck: .*' $(XCHECK_DIR)/xcheck.log | sed 's/^xcheck: //' | head -3 | paste -s -d ';' | sed 's/;/; /g')"; \
	    echo "FAIL  xcheck: $$reason"; \
	    $(call checks_row,$(XCHECK_KEY),"$$reason"); \
	    exit 1; \
	  fi

# ============================================================================
# Scan shift through every chain of the stitched netlists
# ============================================================================
# The netlists are written from each level's placed database. At the top the
# partition netlists stand in for the partitions, so the ten partition
# chains are shifted through the top's scan ports too.
SCAN_DIR               := $(CHECKS_DIR)/scan
SCAN_LEVELS_dcw_bank   := dcw_bank
SCAN_LEVELS_dcw_walker := dcw_walker
SCAN_LEVELS_dcw_top    := dcw_bank dcw_walker dcw_top
SCAN_PORTS_dcw_bank    := 2
SCAN_PORTS_dcw_walker  := 2
SCAN_PORTS_dcw_top     := 13

SCAN_LEVELS_dcw_bank_f1100   := dcw_bank_f1100
SCAN_LEVELS_dcw_walker_f1100 := dcw_walker_f1100
SCAN_LEVELS_dcw_top_f1100    := dcw_bank_f1100 dcw_walker_f1100 dcw_top_f1100

CHECK_CELL_MODELS = $(foreach group,AO INVBUF OA SEQ SIMPLE, \
                      $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
                    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
CHECK_SRAM_MODELS = $(sort $(wildcard tb/sram/*.sv))

$(CHECKS_DIR)/models/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) -B scripts/cell_models.py $@ $(CHECK_CELL_MODELS)

.PHONY: $(addprefix check-scan-,$(CHECK_LEVELS) $(CHECK_GRADE_LEVELS))

# The chain lengths are read from a folder for each module, into which each
# level's chain order is copied.
$(addprefix check-scan-,$(CHECK_LEVELS) $(CHECK_GRADE_LEVELS)): check-scan-%: $(CHECKS_DIR)/models/cells.v
	@work=$(SCAN_DIR)/$*; \
	  rm -rf $$work && mkdir -p $$work; \
	  fail() { echo "FAIL  scan $*: $$1"; $(call checks_row,scan-$*,"$$1"); exit 1; }; \
	  for level in $(SCAN_LEVELS_$*); do \
	    [ -f $(BUILD)/$$level/$(CHECK_LAYOUT).odb ] || \
	      fail "cannot run, no stitched netlist because build/$$level/$(CHECK_LAYOUT).odb is not built"; \
	    $(call netlist_write,$(BUILD)/$$level/$(CHECK_LAYOUT).odb,$$work/$$level.v,$$work/$$level.netlist.log) || \
	      fail "cannot run, the netlist of $$level was not written (see $${work#$(ROOT)/}/$$level.netlist.log)"; \
	    module=$${level%_$(GRADE)}; \
	    mkdir -p $$work/chains/$$module && cp $(BUILD)/$$level/scan_chains.txt $$work/chains/$$module/ 2>/dev/null || \
	      fail "cannot run, no chain order because build/$$level/scan_chains.txt is not built"; \
	  done; \
	  lengths=$$($(CHECKS_PYTHON) -B scripts/scan_lengths.py $(call module_of,$*) --build $$work/chains 2>&1) || fail "cannot run, $$lengths"; \
	  $(call scan_sim,$$work/shift.log,$(call module_of,$*),$(SCAN_PORTS_$(call module_of,$*)),$(filter dcw_top,$(call module_of,$*)), \
	    $(CHECKS_DIR)/models/cells.v $(CHECK_SRAM_MODELS) \
	    $(foreach level,$(SCAN_LEVELS_$*),$$work/$(level).v) tests/scan_shift_tb.sv,$$lengths); \
	  status=$$?; \
	  grep -o 'scan: chain .*' $$work/shift.log; \
	  result=$$(grep -E '^SCAN (PASS|FAIL)' $$work/shift.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$${result#SCAN PASS}" = "$$result" ]; then \
	    fail "$${result:-no result, see $${work#$(ROOT)/}/shift.log}, $$(grep -o 'scan: chain .*' $$work/shift.log | grep -v passes | sed 's/^scan: //' | head -2 | paste -s -d ';' | sed 's/;/; /g')"; \
	  fi; \
	  echo "pass  scan $*: $${result#SCAN PASS: }"; \
	  $(call checks_row,scan-$*)

checks-scan: ## shift a pattern through every scan chain of each level
	@failed=0; \
	  for level in $(CHECK_LEVELS); do \
	    $(MAKE) --no-print-directory check-scan-$$level || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# SLVT share
# ============================================================================
# The top counts its own cells with four banks and the walker.
VT_FILES_dcw_bank   = $(BUILD)/dcw_bank/$(CHECK_LAYOUT).def
VT_FILES_dcw_walker = $(BUILD)/dcw_walker/$(CHECK_LAYOUT).def
VT_FILES_dcw_top    = $(BUILD)/dcw_top/$(CHECK_LAYOUT).def \
                      $(BUILD)/dcw_bank/$(CHECK_LAYOUT).def@4 \
                      $(BUILD)/dcw_walker/$(CHECK_LAYOUT).def

VT_FILES_dcw_bank_f1100   = $(BUILD)/dcw_bank_f1100/$(CHECK_LAYOUT).def
VT_FILES_dcw_walker_f1100 = $(BUILD)/dcw_walker_f1100/$(CHECK_LAYOUT).def
VT_FILES_dcw_top_f1100    = $(BUILD)/dcw_top_f1100/$(CHECK_LAYOUT).def \
                            $(BUILD)/dcw_bank_f1100/$(CHECK_LAYOUT).def@4 \
                            $(BUILD)/dcw_walker_f1100/$(CHECK_LAYOUT).def

.PHONY: $(addprefix check-vt-,$(CHECK_LEVELS) $(CHECK_GRADE_LEVELS))

$(addprefix check-vt-,$(CHECK_LEVELS) $(CHECK_GRADE_LEVELS)): check-vt-%:
	@echo "$*: SLVT share"
	@$(CHECKS_PYTHON) -B scripts/check_vt.py $(VT_FILES_$*) --key vt-$* --pending $(CHECKS_PENDING)

checks-vt: ## SLVT at most 35% of the cells of each level
	@failed=0; \
	  for level in $(CHECK_LEVELS); do \
	    $(MAKE) --no-print-directory check-vt-$$level || failed=1; \
	  done; \
	  exit $$failed

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================
# Every level's routed netlist with its own parasitics, one corner a session,
# so that no corner's views leak into another's. The SRAM models have one
# corner only, so their figures are estimates at either corner.
FLAT_DIR      := $(CHECKS_DIR)/flat
FLAT_LEVEL    ?= dcw_top
FLAT_KEY      ?= flat-$(FLAT_LEVEL)
FLAT_STAGE    ?= final
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= SS FF
FLAT_SDC_func  ?= constraints/$(FLAT_LEVEL).func.sdc
FLAT_SDC_shift ?= constraints/$(FLAT_LEVEL).shift.sdc
FLAT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call flat_libs,CORNER): cells of every threshold and the SRAMs
flat_libs = $(foreach vt,RVT LVT SLVT, \
              $(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
            $(foreach sram,$(SRAMS_dcw_bank) $(SRAMS_dcw_walker),$(FLAT_LIB_DIR)/$(sram).lib)

# FINAL_DIR_LEVEL names another routed folder for a level, as the ECO
# revision's checks do for the bank.
flat_file = $(or $(FINAL_DIR_$(1)),$(BUILD)/$(1)/$(FLAT_STAGE))/$(1).$(2)

FLAT_NETLISTS_dcw_top    = $(call flat_file,dcw_top,v) $(call flat_file,dcw_bank,v) $(call flat_file,dcw_walker,v)
FLAT_NETLISTS_dcw_bank   = $(call flat_file,dcw_bank,v)
FLAT_NETLISTS_dcw_walker = $(call flat_file,dcw_walker,v)

# pairs of instance and parasitics, "-" for the level's own
FLAT_SPEFS_dcw_top    = - $(call flat_file,dcw_top,spef) \
                        u_walker $(call flat_file,dcw_walker,spef) \
                        $(foreach bank,0 1 2 3,u_bank$(bank) $(call flat_file,dcw_bank,spef))
FLAT_SPEFS_dcw_bank   = - $(call flat_file,dcw_bank,spef)
FLAT_SPEFS_dcw_walker = - $(call flat_file,dcw_walker,spef)

# the grade's top with its own partitions
FLAT_NETLISTS_dcw_top_f1100 = $(call flat_file,dcw_top_f1100,v) $(call flat_file,dcw_bank_f1100,v) \
                              $(call flat_file,dcw_walker_f1100,v)
FLAT_SPEFS_dcw_top_f1100    = - $(call flat_file,dcw_top_f1100,spef) \
                              u_walker $(call flat_file,dcw_walker_f1100,spef) \
                              $(foreach bank,0 1 2 3,u_bank$(bank) $(call flat_file,dcw_bank_f1100,spef))

FLAT_WORK  = $(FLAT_DIR)/$(FLAT_LEVEL)
FLAT_LOGS  = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).log))

# $(call flat_session,MODE,CORNER): a session that fails is judged by its log
define flat_session
	@echo "$(FLAT_LEVEL): flat timing, $(1) mode at $(2)"
	@FLAT_TOP=$(call module_of,$(FLAT_LEVEL)) FLAT_LIBS="$(strip $(call flat_libs,$(2)))" \
	  FLAT_NETLISTS="$(strip $(FLAT_NETLISTS_$(FLAT_LEVEL)))" \
	  FLAT_SPEFS="$(strip $(FLAT_SPEFS_$(FLAT_LEVEL)))" FLAT_SDC=$(FLAT_SDC_$(1)) \
	  $(call flat_sta,$(FLAT_WORK)/$(1)_$(2).log) || true

endef

checks-flat: ## flat setup and hold of the top with every partition in place
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner))))
	@$(CHECKS_PYTHON) -B scripts/check_flat.py $(FLAT_LOGS) --key $(FLAT_KEY) --pending $(CHECKS_PENDING)

# ============================================================================
# Static drop of the hierarchy
# ============================================================================
# The drops of a partition and of the top add, so each rail's top drop and
# its worst partition's are summed from the sign-off reports of each level.
IR_REPORTS ?= $(BUILD)/signoff
IR_TOP     ?= dcw_top
IR_BANK    ?= dcw_bank
IR_WALKER  ?= dcw_walker
IR_KEY     ?= ir-sum

checks-ir: ## static drop of the top and its worst partition at most 3% a rail
	@echo "$(IR_TOP): static drop with the partitions"
	@$(CHECKS_PYTHON) -B scripts/check_ir_sum.py --top $(IR_REPORTS)/$(IR_TOP)/report.json \
	  --partitions $(IR_REPORTS)/$(IR_BANK)/report.json $(IR_REPORTS)/$(IR_WALKER)/report.json \
	  --key $(IR_KEY) --pending $(CHECKS_PENDING)

# ============================================================================
# Self-test on planted faults
# ============================================================================
# Every check must fail on its bad input here. The faults are planted in
# copies under build/checks/selftest, and the rows go to a pending file of
# their own there.
SELFTEST_DIR := $(CHECKS_DIR)/selftest

# $(call expect_fail,NAME,COMMAND,PATTERN): COMMAND must fail and print PATTERN
define expect_fail
	@echo "selftest: $(1)"
	@$(2) > $(SELFTEST_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  log=$(SELFTEST_DIR)/$(1).log; \
	  if [ $$status -ne 0 ] && grep -q -E '$(3)' $$log; then \
	    echo "  fails as it must: $$(grep -m1 -E '$(3)' $$log | sed 's/^ *//')"; \
	  else \
	    echo "  SELFTEST FAIL: $(1) exited $$status without '$(3)' (see $$log)"; \
	    exit 1; \
	  fi
endef

checks-selftest: $(CHECKS_DIR)/models/cells.v ## every check seen to fail on a planted fault
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/scan

# west data SRAM of the bank turned unmirrored, so its pins face the edge
	@sed -E 's/^( *- \S+ fakeram_256x128 \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)) FN ;/\1 N ;/' \
	  $(BUILD)/dcw_bank/$(CHECK_LAYOUT).def > $(SELFTEST_DIR)/bank_unmirrored.def
	@! cmp -s $(BUILD)/dcw_bank/$(CHECK_LAYOUT).def $(SELFTEST_DIR)/bank_unmirrored.def || \
	  { echo "  SELFTEST FAIL: no mirrored data SRAM to turn"; exit 1; }
	$(call expect_fail,floorplan,$(CHECKS_PYTHON) -B scripts/check_floorplan.py dcw_bank --root $(ROOT) \
	  --def $(SELFTEST_DIR)/bank_unmirrored.def --pending $(SELFTEST_DIR)/pending,MISS  data SRAMs)

# ECO top whose DEF differs from the base top's by one line
	@sed 's/^DESIGN dcw_top ;/DESIGN dcw_top ;\n# changed/' $(BUILD)/dcw_top/final/dcw_top.def > $(SELFTEST_DIR)/dcw_top_changed.def
	$(call expect_fail,frozen-top-eco,$(MAKE) --no-print-directory check-eco-top-frozen \
	  ECO_TOP_FROZEN=$(BUILD)/dcw_top/final/dcw_top.def=$(SELFTEST_DIR)/dcw_top_changed.def \
	  CHECKS_PENDING=$(SELFTEST_DIR)/pending,FAIL  frozen dcw_top_eco: .* differs)

# reset synchronizer that never asserts
	$(call expect_fail,xcheck,$(MAKE) --no-print-directory xcheck XCHECK_DIR=$(SELFTEST_DIR)/xcheck \
	  XCHECK_RESET=tests/cases/xcheck_reset_stuck.sv CHECKS_PENDING=$(SELFTEST_DIR)/pending,XCHECK FAIL)

# first scan input of the bank netlist tied low
	@$(call netlist_write,$(BUILD)/dcw_bank/$(CHECK_LAYOUT).odb,$(SELFTEST_DIR)/scan/dcw_bank.good.v,$(SELFTEST_DIR)/scan/netlist.log) || \
	  { echo "  SELFTEST FAIL: no bank netlist (see $(SELFTEST_DIR)/scan/netlist.log)"; exit 1; }
	@sed -E '0,/\.SI\([^)]*\)/s//.SI(1'"'"'b0)/' $(SELFTEST_DIR)/scan/dcw_bank.good.v > $(SELFTEST_DIR)/scan/dcw_bank.v
	@! cmp -s $(SELFTEST_DIR)/scan/dcw_bank.good.v $(SELFTEST_DIR)/scan/dcw_bank.v || \
	  { echo "  SELFTEST FAIL: no scan input to tie"; exit 1; }
	$(call expect_fail,scan,( $(call scan_sim,$(SELFTEST_DIR)/scan/shift.log,dcw_bank,2,, \
	  $(CHECKS_DIR)/models/cells.v $(CHECK_SRAM_MODELS) $(SELFTEST_DIR)/scan/dcw_bank.v tests/scan_shift_tb.sv, \
	  $$($(CHECKS_PYTHON) -B scripts/scan_lengths.py dcw_bank --build $(BUILD))); \
	  status=$$?; cat $(SELFTEST_DIR)/scan/shift.log; exit $$status ),scan: chain .* never)

# no placed database to write the netlist from
	$(call expect_fail,scan-unbuilt,$(MAKE) --no-print-directory check-scan-dcw_bank CHECK_LAYOUT=unbuilt \
	  SCAN_DIR=$(SELFTEST_DIR)/scan CHECKS_PENDING=$(SELFTEST_DIR)/pending,cannot run)

# four SLVT cells of ten
	$(call expect_fail,vt,$(CHECKS_PYTHON) -B scripts/check_vt.py tests/cases/vt_slvt_heavy.v \
	  --key vt-selftest --pending $(SELFTEST_DIR)/pending,MISS  SLVT)

# hold uncertainty of the bank far over its hold slack
	$(call expect_fail,flat,$(MAKE) --no-print-directory checks-flat FLAT_LEVEL=dcw_bank FLAT_MODES=func \
	  FLAT_SDC_func=tests/cases/flat_hold_late.sdc FLAT_DIR=$(SELFTEST_DIR)/flat \
	  CHECKS_PENDING=$(SELFTEST_DIR)/pending,MISS  flat timing)

# no routed netlist or parasitics
	$(call expect_fail,flat-unbuilt,$(MAKE) --no-print-directory checks-flat FLAT_LEVEL=dcw_bank FLAT_MODES=func \
	  FLAT_STAGE=unbuilt FLAT_DIR=$(SELFTEST_DIR)/flat CHECKS_PENDING=$(SELFTEST_DIR)/pending,cannot run)

# drops of 1.4% at the top and 1.7% in the bank on VDD
	$(call expect_fail,ir,$(MAKE) --no-print-directory checks-ir IR_REPORTS=tests/cases/ir_sum \
	  CHECKS_PENDING=$(SELFTEST_DIR)/pending,MISS  VDD)

# no sign-off report of the top
	$(call expect_fail,ir-unrun,$(MAKE) --no-print-directory checks-ir IR_REPORTS=$(SELFTEST_DIR)/unrun \
	  CHECKS_PENDING=$(SELFTEST_DIR)/pending,cannot check)

	@echo "selftest: rows written for the planted faults"
	@sed 's/^/  /' $(SELFTEST_DIR)/pending

# clock and idle power checks, each with bad inputs of its own
	@$(MAKE) --no-print-directory checks-clock-selftest
	@$(MAKE) --no-print-directory checks-idle-selftest
