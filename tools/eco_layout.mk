# ============================================================================
# eco_layout.mk : gatesyn runs of the bank ECO
# ============================================================================

# $(call eco_synth_run,TOP,OUT_DIR,THREADS,SDC,MACRO_LIBS,RTL_FILES): the
# base's synthesis script and options, into a folder of the ECO's own
eco_synth_run = $(SYNTH_EXE) $(ROOT)/tools/synth.tcl $(1) $(2) $(3) $(4) $(5) -- $(6) \
                > $(2)/synth.log 2>&1

# ---------------------------------------------------------------- ECO revision
# files.synth of the ECO sign-off, which equivalence compares the routed
# ECO netlist with.
$(ECO_LAYOUT)/synth.stamp: FORCE | $(ECO_STAMP)
	$(call write_stamp,$(ECO_SYNTH_INPUTS),$(synth_version))

$(ECO_LAYOUT)/synth.done: $(ECO_LAYOUT)/synth.stamp
	rm -rf $(ECO_LAYOUT)/synth && mkdir -p $(ECO_LAYOUT)/synth
	$(call eco_synth_run,dcw_bank,$(ECO_LAYOUT)/synth,$(ECO_THREADS),$(ROOT)/constraints/dcw_bank.func.sdc,$(ECO_MACRO_LIBS),$(ECO_RTL))
	cat $(ECO_LAYOUT)/synth/cell_counts.txt
	touch $@

# ---------------------------------------------------------------- patch logic
# The new gates and flops alone, in the cells that the ECO script places.
$(ECO_LAYOUT)/patch.stamp: FORCE
	$(call write_stamp,$(ECO_PATCH_INPUTS),$(synth_version))

$(ECO_LAYOUT)/patch.done: $(ECO_LAYOUT)/patch.stamp
	rm -rf $(ECO_LAYOUT)/patch && mkdir -p $(ECO_LAYOUT)/patch
	$(call eco_synth_run,$(ECO_PATCH_TOP),$(ECO_LAYOUT)/patch,1,$(ROOT)/eco/$(ECO_PATCH_TOP).sdc,,$(ROOT)/eco/$(ECO_PATCH_TOP).sv)
	cat $(ECO_LAYOUT)/patch/cell_counts.txt
	touch $@
