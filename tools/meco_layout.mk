# ============================================================================
# meco_layout.mk : gatesyn run of the metal ECO bank
# ============================================================================

# files.synth of the metal ECO sign-off, which equivalence compares the
# routed metal ECO netlist with.
$(MECO_LAYOUT)/synth.stamp: FORCE | $(MECO_STAMP)
	$(call write_stamp,$(MECO_SYNTH_INPUTS),$(synth_version))

$(MECO_LAYOUT)/synth.done: $(MECO_LAYOUT)/synth.stamp
	rm -rf $(MECO_LAYOUT)/synth && mkdir -p $(MECO_LAYOUT)/synth
	$(call eco_synth_run,dcw_bank,$(MECO_LAYOUT)/synth,$(MECO_THREADS),$(ROOT)/constraints/dcw_bank.func.sdc,$(ECO_MACRO_LIBS),$(MECO_RTL))
	cat $(MECO_LAYOUT)/synth/cell_counts.txt
	touch $@
