# ============================================================================
# model.mk : Murphi model checks of the bank fill protocol
# ============================================================================
MODEL_DIR     := $(BUILD)/murphi
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_RUNS    := dcw_bank_protocol_base dcw_bank_protocol_eco \
                 dcw_bank_protocol_gen2_base dcw_bank_protocol_gen2_eco \
                 dcw_bank_pipeline_base dcw_bank_pipeline_eco dcw_bank_pipeline_meco
MODEL_FAULTS  := dcw_bank_pipeline_merge_without_gen \
                 dcw_bank_protocol_merge_into_marked

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.log) $(MODEL_FAULTS:%=$(MODEL_DIR)/%.fail) ## model-check the bank fill protocol in every revision

.PRECIOUS: $(MODEL_DIR)/%_base.m $(MODEL_DIR)/%_eco.m $(MODEL_DIR)/%_meco.m $(MODEL_DIR)/%.verifier \
            $(MODEL_DIR)/dcw_bank_protocol_gen2_%.m

$(MODEL_DIR):
	mkdir -p $@

# ---------------------------------------------------------------- revisions
$(MODEL_DIR)/%_base.m: murphi/%.m | $(MODEL_DIR)
	cp $< $@

# $(call model_revision,ARBITRATION,AGE_LIMIT)
define model_revision
	sed -e 's/^  ECO_ARBITRATION : false;/  ECO_ARBITRATION : $(1);/' \
	    -e 's/^  FILL_AGE_LIMIT  : 4;/  FILL_AGE_LIMIT  : $(2);/' $< > $@
	grep -q '^  ECO_ARBITRATION : $(1);' $@
	grep -q '^  FILL_AGE_LIMIT  : $(2);' $@
endef

$(MODEL_DIR)/%_eco.m: murphi/%.m | $(MODEL_DIR)
	$(call model_revision,true,4)

$(MODEL_DIR)/%_meco.m: murphi/%.m | $(MODEL_DIR)
	$(call model_revision,true,8)

# A 2-bit gen fits in the time limit only with one lookup id fewer.
$(MODEL_DIR)/dcw_bank_protocol_gen2_%.m: $(MODEL_DIR)/dcw_bank_protocol_%.m
	sed -e 's/^  GEN_MAX         : 1;/  GEN_MAX         : 3;/' \
	    -e 's/^  LOOKUPS         : 4;/  LOOKUPS         : 3;/' $< > $@
	grep -q '^  GEN_MAX         : 3;' $@
	grep -q '^  LOOKUPS         : 3;' $@

# ---------------------------------------------------------------- broken rules
# Each copy must differ from its model, and its run must fail on the named
# property, so that a run that cannot fail is caught.
$(MODEL_DIR)/dcw_bank_pipeline_merge_without_gen.m: murphi/dcw_bank_pipeline.m | $(MODEL_DIR)
	sed 's/same_line(fb_now\[f\]\.line, lookups\[x\]\.line)/fb_now[f].line.tag = lookups[x].line.tag \& fb_now[f].line.owner = lookups[x].line.owner/' $< > $@
	! cmp -s $< $@

$(MODEL_DIR)/dcw_bank_protocol_merge_into_marked.m: murphi/dcw_bank_protocol.m | $(MODEL_DIR)
	sed 's/if !found & matchable(banks\[b\]\.fb\[e\])/if !found \& banks[b].fb[e].state != FB_FREE \& banks[b].fb[e].state != FB_ANSWERING/' $< > $@
	! cmp -s $< $@

MODEL_EXPECTED := invariant "waiting lookups belong to their entry" failed

# ---------------------------------------------------------------- verifiers
$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	gcc -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	timeout $(MODEL_LIMIT) $< > $@.part || { grep -A2 'error trace for' $@.part; echo "see $@.part"; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@
	@grep -H 'states, ' $@

$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.verifier
	! timeout $(MODEL_LIMIT) $< > $@.part
	grep -q '$(MODEL_EXPECTED)' $@.part
	mv $@.part $@
	@grep -H -o '$(MODEL_EXPECTED)' $@

# one verifier at a time, because each takes MODEL_THREADS threads
$(MODEL_DIR)/dcw_bank_protocol_eco.log:                | $(MODEL_DIR)/dcw_bank_protocol_base.log
$(MODEL_DIR)/dcw_bank_protocol_gen2_base.log:          | $(MODEL_DIR)/dcw_bank_protocol_eco.log
$(MODEL_DIR)/dcw_bank_protocol_gen2_eco.log:           | $(MODEL_DIR)/dcw_bank_protocol_gen2_base.log
$(MODEL_DIR)/dcw_bank_pipeline_base.log:               | $(MODEL_DIR)/dcw_bank_protocol_gen2_eco.log
$(MODEL_DIR)/dcw_bank_pipeline_eco.log:                | $(MODEL_DIR)/dcw_bank_pipeline_base.log
$(MODEL_DIR)/dcw_bank_pipeline_meco.log:               | $(MODEL_DIR)/dcw_bank_pipeline_eco.log
$(MODEL_DIR)/dcw_bank_pipeline_merge_without_gen.fail: | $(MODEL_DIR)/dcw_bank_pipeline_meco.log
$(MODEL_DIR)/dcw_bank_protocol_merge_into_marked.fail: | $(MODEL_DIR)/dcw_bank_pipeline_merge_without_gen.fail
