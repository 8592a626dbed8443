# ============================================================================
# signoff.mk : whole rebuild to GDS and sign-off of every level
# ============================================================================
# Each level is signed off on its own, one at a time, since a top run reads
# the layouts of all five partitions. The project's checks follow. A miss
# leaves make failing, and every level and check still runs.
SIGNOFF_LEVELS  := dcw_bank dcw_walker dcw_top dcw_bank_eco dcw_top_eco
SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-layouts $(addprefix signoff-,$(SIGNOFF_LEVELS))

# The ECO revision starts from the base's routed bank and top, so its
# layouts come after them.
signoff-layouts:
	$(MAKE) --no-print-directory final-dcw_bank final-dcw_walker gds-dcw_top
	$(MAKE) --no-print-directory eco-layout eco-views gds-dcw_top_eco

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$* --record \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; tail -3 $(BUILD)/signoff/$*.log; exit $$status

signoff: signoff-layouts ## rebuild every level to GDS, then sign-off and the project's checks
	@mkdir -p $(BUILD)/signoff
	@failed=0; \
	  for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-$$level || failed=1; \
	  done; \
	  $(MAKE) --no-print-directory checks || failed=1; \
	  $(MAKE) --no-print-directory checks-eco || failed=1; \
	  exit $$failed
