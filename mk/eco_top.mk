# ============================================================================
# eco_top.mk : ECO top with the ECO bank merged
# ============================================================================
# The ECO top is the base top's layout. Its final files are copies of the
# base top's, and its GDS is streamed from the base top's final DEF with the
# ECO bank's GDS in the four bank places, in a work folder of its own so
# that the base's stays as built.
ECO_TOP         := $(BUILD)/dcw_top_eco
ECO_TOP_FLOW    := $(ECO_TOP)/flow
ECO_TOP_RESULTS := $(ECO_TOP_FLOW)/results/asap7/dcw_top/base
ECO_TOP_GDS     := $(ECO_LAYOUT)/final/dcw_bank.gds $(BUILD)/dcw_walker/final/dcw_walker.gds

.PHONY: gds-dcw_top_eco
gds-dcw_top_eco: $(ECO_TOP)/gds.done  ## GDS of the ECO top, the base top with the ECO bank merged

$(ECO_TOP)/gds.stamp: FORCE | $(BUILD)/dcw_top/gds.done $(ECO_LAYOUT)/layout.done
	$(call write_stamp,$(BUILD)/dcw_top/final/dcw_top.def $(ECO_TOP_GDS) $(ROOT)/mk/eco_top.mk,)

$(ECO_TOP)/gds.done: $(ECO_TOP)/gds.stamp
	rm -rf $(ECO_TOP_FLOW) $(ECO_TOP)/final
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_FLOW)/logs/asap7/dcw_top/base $(ECO_TOP)/final
	cp $(call orfs_results,dcw_top)/6_final.def $(call orfs_results,dcw_top)/6_final.odb $(ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -C $(ECO_TOP_FLOW) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/dcw_top/config.mk WORK_HOME=$(ECO_TOP_FLOW) \
	  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(call synth_netlist,dcw_top) NUM_CORES=$(FLOW_THREADS) \
	  ADDITIONAL_GDS="$(ECO_TOP_GDS)" do-gds > $(ECO_TOP)/6_gds.log 2>&1
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final/dcw_top.gds
	for kind in odb def v sdc spef; do \
	  cp $(BUILD)/dcw_top/final/dcw_top.$$kind $(ECO_TOP)/final/dcw_top.$$kind || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------- frozen top
# The ECO changes the bank partition alone, and the ECO top takes no change
# of its own. This check shows that its final DEF and the bank LEF that it
# was placed and routed with equal the base's byte for byte.
ECO_TOP_FROZEN = $(BUILD)/dcw_top/final/dcw_top.def=$(ECO_TOP)/final/dcw_top.def \
                 $(BUILD)/dcw_bank/views/dcw_bank.lef=$(ECO_LAYOUT)/views/dcw_bank.lef

.PHONY: check-eco-top-frozen
check-eco-top-frozen: ## the ECO top's DEF and bank LEF equal the base's
	@fail() { echo "FAIL  frozen dcw_top_eco: $$1"; $(call checks_row,frozen-dcw_top_eco,"$$1"); exit 1; }; \
	  for pair in $(ECO_TOP_FROZEN); do \
	    base=$${pair%%=*}; eco=$${pair#*=}; \
	    [ -f $$base ] || fail "cannot run, no file $${base#$(ROOT)/}"; \
	    [ -f $$eco ] || fail "cannot run, no file $${eco#$(ROOT)/}"; \
	    cmp -s $$base $$eco || fail "$${eco#$(ROOT)/} differs from $${base#$(ROOT)/}"; \
	  done; \
	  echo "pass  frozen dcw_top_eco: the top's final DEF and the bank LEF equal the base's"; \
	  $(call checks_row,frozen-dcw_top_eco)
