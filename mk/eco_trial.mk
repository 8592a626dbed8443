# ============================================================================
# eco_trial.mk : ECO stage on the 1.1 GHz bank, as a trial
# ============================================================================
# The ECO is not a revision of the speed grade. The ECO stage runs on the
# grade's routed bank once, in a folder of its own, to show whether the
# grade's bank could take the ECO in place or only by a rebuild.
TRIAL         := $(BUILD)/dcw_bank_f1100_eco_trial
TRIAL_FLOW    := $(TRIAL)/flow
TRIAL_REPORTS := $(TRIAL_FLOW)/reports/asap7/dcw_bank_f1100/eco
TRIAL_BASE    := $(BUILD)/dcw_bank_f1100

trial_orfs = flock $(TRIAL)/flow.lock \
             $(MAKE) --no-print-directory -C $(TRIAL_FLOW) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/dcw_bank_f1100/config.mk WORK_HOME=$(TRIAL_FLOW) FLOW_VARIANT=eco \
               OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(ECO_LAYOUT)/synth/dcw_bank.v \
               NUM_CORES=$(ECO_THREADS) $(1)

.PHONY: eco-trial-f1100
eco-trial-f1100: $(TRIAL)/trial.done  ## the ECO stage on the 1.1 GHz grade's routed bank, as a trial

$(TRIAL)/trial.stamp: FORCE | $(ECO_LAYOUT)/synth.done $(ECO_LAYOUT)/patch.done $(TRIAL_BASE)/final.done
	$(call write_stamp,$(subst $(ECO_BASE)/final/dcw_bank.odb,$(TRIAL_BASE)/final/dcw_bank_f1100.odb,$(eco_layout_inputs)),$(pnr_version) $(ECO_THREADS))

# The trial's result is its final report. A stage that stops is recorded
# as such, and the target fails.
$(TRIAL)/trial.done: $(TRIAL)/trial.stamp
	rm -rf $(TRIAL_FLOW) $(TRIAL)/base $(TRIAL)/timing.rpt
	mkdir -p $(TRIAL_FLOW) $(TRIAL)/base
	cp $(TRIAL_BASE)/final/dcw_bank_f1100.odb $(TRIAL)/base/6_final.odb
	cp $(TRIAL_BASE)/scan_chains.txt $(TRIAL)/base/scan_chains.txt
	$(call trial_orfs,ECO_BASE_DB=$(TRIAL)/base/6_final.odb ECO_BASE_CHAINS=$(TRIAL)/base/scan_chains.txt \
	  ECO_PATCH_NETLIST=$(ECO_LAYOUT)/patch/$(ECO_PATCH_TOP).v \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_bank.tcl RUN_LOG_NAME_STEM=6_eco run) > $(TRIAL)/6_eco.log 2>&1 || \
	  { echo "ECO trial stopped: $$(grep -m1 -E '^Error|ERROR' $(TRIAL)/6_eco.log)"; exit 1; }
	cp $(TRIAL_REPORTS)/6_final_summary.rpt $(TRIAL)/timing.rpt
	head -24 $(TRIAL)/timing.rpt
	touch $@
