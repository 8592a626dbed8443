# ============================================================================
# meco_top.mk : metal ECO top with the metal ECO bank merged
# ============================================================================
# The metal ECO top is the base top's layout, as the ECO top is, with the
# metal ECO bank's GDS in the four bank places.
MECO_TOP         := $(BUILD)/dcw_top_meco
MECO_TOP_FLOW    := $(MECO_TOP)/flow
MECO_TOP_RESULTS := $(MECO_TOP_FLOW)/results/asap7/dcw_top/base
MECO_TOP_GDS     := $(MECO_LAYOUT)/final/dcw_bank.gds $(BUILD)/dcw_walker/final/dcw_walker.gds

.PHONY: gds-dcw_top_meco
gds-dcw_top_meco: $(MECO_TOP)/gds.done  ## GDS of the metal ECO top, the base top with the metal ECO bank merged

$(MECO_TOP)/gds.stamp: FORCE | $(BUILD)/dcw_top/gds.done $(MECO_LAYOUT)/layout.done
	$(call write_stamp,$(BUILD)/dcw_top/final/dcw_top.def $(MECO_TOP_GDS) $(ROOT)/mk/meco_top.mk,)

$(MECO_TOP)/gds.done: $(MECO_TOP)/gds.stamp
	rm -rf $(MECO_TOP_FLOW) $(MECO_TOP)/final
	mkdir -p $(MECO_TOP_RESULTS) $(MECO_TOP_FLOW)/logs/asap7/dcw_top/base $(MECO_TOP)/final
	cp $(call orfs_results,dcw_top)/6_final.def $(call orfs_results,dcw_top)/6_final.odb $(MECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -C $(MECO_TOP_FLOW) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ROOT)/flow/dcw_top/config.mk WORK_HOME=$(MECO_TOP_FLOW) \
	  OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(call synth_netlist,dcw_top) NUM_CORES=$(FLOW_THREADS) \
	  ADDITIONAL_GDS="$(MECO_TOP_GDS)" do-gds > $(MECO_TOP)/6_gds.log 2>&1
	cp $(MECO_TOP_RESULTS)/6_final.gds $(MECO_TOP)/final/dcw_top.gds
	for kind in odb def v sdc spef; do \
	  cp $(BUILD)/dcw_top/final/dcw_top.$$kind $(MECO_TOP)/final/dcw_top.$$kind || exit 1; \
	done
	touch $@

# ---------------------------------------------------------------- frozen top
# The metal ECO changes the bank's wires alone, so the metal ECO top's DEF
# and the bank LEF that it was placed and routed with equal the base's.
MECO_TOP_FROZEN = $(BUILD)/dcw_top/final/dcw_top.def=$(MECO_TOP)/final/dcw_top.def \
                  $(BUILD)/dcw_bank/views/dcw_bank.lef=$(MECO_LAYOUT)/views/dcw_bank.lef

.PHONY: check-meco-top-frozen
check-meco-top-frozen: ## the metal ECO top's DEF and bank LEF equal the base's
	@fail() { echo "FAIL  frozen dcw_top_meco: $$1"; $(call checks_row,frozen-dcw_top_meco,"$$1"); exit 1; }; \
	  for pair in $(MECO_TOP_FROZEN); do \
	    base=$${pair%%=*}; meco=$${pair#*=}; \
	    [ -f $$base ] || fail "cannot run, no file $${base#$(ROOT)/}"; \
	    [ -f $$meco ] || fail "cannot run, no file $${meco#$(ROOT)/}"; \
	    cmp -s $$base $$meco || fail "$${meco#$(ROOT)/} differs from $${base#$(ROOT)/}"; \
	  done; \
	  echo "pass  frozen dcw_top_meco: the top's final DEF and the bank LEF equal the base's"; \
	  $(call checks_row,frozen-dcw_top_meco)
