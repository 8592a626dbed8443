# ============================================================================
# ci.mk : the checks of every landing
# ============================================================================
CI_LEVELS   := dcw_top dcw_walker dcw_bank
CI_SIGNOFF  ?= lock,design,bench,mutants,coverage

# The 1.1 GHz speed grade builds the base RTL, whose mutants and coverage
# the base levels judge, so its levels take the groups that read their own
# configuration and clock period. One core each is enough for these, beside
# the base levels' twelve.
CI_GRADE_LEVELS  := dcw_top_f1100 dcw_walker_f1100 dcw_bank_f1100
CI_GRADE_SIGNOFF ?= lock,design,bench
CI_GRADE_THREADS ?= 1

.PHONY: ci ci-signoff ci-eco ci-early ci-early-f1100 ci-floorplan

ci: ## every landing: model, bench and mutants, ECO benches, bank and walker placement, equivalence, early sign-off of every level and grade, floorplan
	@failed=""; \
	  for target in refmodel ci-signoff ci-eco ci-place equiv-dcw_bank place-dcw_walker equiv-dcw_walker ci-early ci-early-f1100 ci-floorplan; do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	  echo "CI PASS"

# The three levels run side by side, four cores each, and the grade's three
# beside them, each in its own folder.
ci-signoff: ## sign-off groups of every landing on each level and on the 1.1 GHz levels
	@mkdir -p $(BUILD)/ci
	@for level in $(CI_LEVELS); do \
	    signoff run signoff/$$level.toml --only $(CI_SIGNOFF) -j 4 \
	      --out $(BUILD)/ci/$$level > $(BUILD)/ci/$$level.log 2>&1 & \
	  done; \
	  for level in $(CI_GRADE_LEVELS); do \
	    signoff run signoff/$$level.toml --only $(CI_GRADE_SIGNOFF) -j $(CI_GRADE_THREADS) \
	      --out $(BUILD)/ci/$$level > $(BUILD)/ci/$$level.log 2>&1 & \
	  done; \
	  failed=0; \
	  for job in $$(jobs -p); do wait $$job || failed=1; done; \
	  for level in $(CI_LEVELS) $(CI_GRADE_LEVELS); do tail -3 $(BUILD)/ci/$$level.log; done; \
	  exit $$failed

# The four testbench builds run side by side, four threads each, and the
# runs follow one after another.
CI_ECO_BUILDS  = eco-bench-build $(ECO_BASE_BIN) meco-bench-build meco-bench-eco-build
CI_ECO_RUNS    = eco-bench eco-bench-base-check meco-bench meco-bench-eco-check

ci-eco: ## the ECO and metal ECO revisions on the testbench, each against the revision before
	@$(MAKE) --no-print-directory -j 4 $(CI_ECO_BUILDS)
	@failed=0; \
	  for target in $(CI_ECO_RUNS); do \
	    $(MAKE) --no-print-directory $$target || failed=1; \
	  done; \
	  exit $$failed

# The bank is checked on the database that ci-place leaves, the walker and
# the top on their synthesized netlists.
ci-early: synth-dcw_walker synth-dcw_top ## constraints and taps of each level before routing
	@failed=0; \
	  signoff run signoff/dcw_bank.toml --early $(BUILD)/dcw_bank/3_place.def || failed=1; \
	  signoff run signoff/dcw_walker.toml --early $(BUILD)/dcw_walker/synth/dcw_walker.v || failed=1; \
	  signoff run signoff/dcw_top.toml --early $(BUILD)/dcw_top/synth/dcw_top.v || failed=1; \
	  exit $$failed

# CI does not place the grade, so each of its levels is checked on its
# synthesized netlist, the three side by side.
ci-early-f1100: $(addprefix synth-,$(CI_GRADE_LEVELS)) ## constraints of each 1.1 GHz level before routing
	@mkdir -p $(BUILD)/ci
	@$(foreach level,$(CI_GRADE_LEVELS),signoff run signoff/$(level).toml --early $(call synth_netlist,$(level)) -j 4 \
	    > $(BUILD)/ci/$(level).early.log 2>&1 & ) \
	  failed=0; \
	  for job in $$(jobs -p); do wait $$job || failed=1; done; \
	  for level in $(CI_GRADE_LEVELS); do tail -3 $(BUILD)/ci/$$level.early.log; done; \
	  exit $$failed

ci-floorplan: ## floorplan and scan targets of the placed bank
	$(MAKE) --no-print-directory check-floorplan-dcw_bank
