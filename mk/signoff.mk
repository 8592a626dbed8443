# ============================================================================
# signoff.mk : whole rebuild to GDS and sign-off of every level
# ============================================================================
# The sign-off runs go in two steps. The three partition runs go first, side
# by side, since a top's run reads each partition's own verdict and power
# (its levels check). The tops then go one after the other in one stream,
# since a top's run needs some 25 GB, and the project's checks run beside
# them. Each run has a fixed thread count, so that its figures repeat. A
# miss leaves make failing, and every level and check still runs. The
# 1.1 GHz speed grade's levels join the same two steps, its top first, since
# its closure is the newest and the likeliest to miss.
SIGNOFF_LEVELS          := dcw_bank dcw_walker dcw_top dcw_bank_eco dcw_top_eco dcw_bank_meco dcw_top_meco \
                           dcw_bank_f1100 dcw_walker_f1100 dcw_top_f1100
SIGNOFF_PARTITIONS      := dcw_bank dcw_walker dcw_bank_eco dcw_bank_meco dcw_bank_f1100 dcw_walker_f1100
SIGNOFF_TOPS            := dcw_top_f1100 dcw_top dcw_top_eco dcw_top_meco
SIGNOFF_PARTITION_THREADS ?= 4
SIGNOFF_TOP_THREADS       ?= 8

signoff_threads = $(if $(filter $(SIGNOFF_TOPS),$(1)),$(SIGNOFF_TOP_THREADS),$(SIGNOFF_PARTITION_THREADS))

.PHONY: signoff signoff-layouts signoff-partitions signoff-tops signoff-checks signoff-ir $(addprefix signoff-,$(SIGNOFF_LEVELS))

# The ECO revision starts from the base's routed bank and top, and the
# metal ECO revision from the ECO revision's, so their layouts come after.
# The speed grade has layouts of its own. A grade layout that stops leaves
# the released levels to go on, and its own sign-off then fails on the
# missing files.
signoff-layouts:
	$(MAKE) --no-print-directory final-dcw_bank final-dcw_walker gds-dcw_top
	$(MAKE) --no-print-directory eco-layout eco-views gds-dcw_top_eco
	$(MAKE) --no-print-directory meco-layout meco-views gds-dcw_top_meco
	-$(MAKE) --no-print-directory -k final-dcw_bank_f1100 final-dcw_walker_f1100 gds-dcw_top_f1100

$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	@mkdir -p $(BUILD)/signoff
	@echo "signoff $*: started $$(date -u +%T) with $(call signoff_threads,$*) threads"
	@signoff run signoff/$*.toml -j $(call signoff_threads,$*) --out $(BUILD)/signoff/$* --record \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
	  echo "signoff $*: ended $$(date -u +%T)"; tail -3 $(BUILD)/signoff/$*.log; exit $$status

# $(call signoff_stream,TARGETS): every target in turn, failing at the end
signoff_stream = failed=0; \
                 for target in $(1); do $(MAKE) --no-print-directory $$target || failed=1; done; \
                 exit $$failed

signoff-partitions: ## sign-off of the bank, the walker, both ECO banks and the 1.1 GHz partitions, side by side
	@$(MAKE) --no-print-directory -j 4 --output-sync=line $(addprefix signoff-,$(SIGNOFF_PARTITIONS))

signoff-tops: ## sign-off of the 1.1 GHz, the base, the ECO and the metal ECO top, one after the other
	@$(call signoff_stream,$(addprefix signoff-,$(SIGNOFF_TOPS)))

signoff-checks:
	@export CHECKS_IR=0; $(call signoff_stream,checks checks-eco checks-meco checks-f1100)

# The drop sums read the tops' sign-off reports.
signoff-ir:
	@$(call signoff_stream,checks-ir checks-ir-eco checks-ir-meco checks-ir-f1100)

signoff: signoff-layouts ## rebuild every level to GDS, then sign-off and the project's checks
	@echo "signoff: partitions started $$(date -u +%T)"
	@failed=0; \
	  $(MAKE) --no-print-directory signoff-partitions || failed=1; \
	  echo "signoff: tops and checks started $$(date -u +%T)"; \
	  $(MAKE) --no-print-directory -j 2 --output-sync=line signoff-tops signoff-checks || failed=1; \
	  $(MAKE) --no-print-directory signoff-ir || failed=1; \
	  echo "signoff: ended $$(date -u +%T)"; exit $$failed
