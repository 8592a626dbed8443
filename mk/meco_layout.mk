# ============================================================================
# meco_layout.mk : metal ECO revision of the routed ECO bank
# ============================================================================
MECO_LAYOUT  := $(BUILD)/dcw_bank_meco
MECO_THREADS ?= 4

# The ECO revision's bank sources, taken from the metal ECO copy.
MECO_RTL          = $(patsubst $(RTL_DIR)/%,$(MECO_SRC)/rtl/%,$(RTL_dcw_bank))
MECO_SYNTH_INPUTS = $(MECO_RTL) $(ECO_MACRO_LIBS) $(ROOT)/constraints/dcw_bank.func.sdc \
                    $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(ROOT)/tools/meco_layout.mk

include tools/meco_layout.mk

.PHONY: meco-synth
meco-synth: $(MECO_LAYOUT)/synth.done  ## synthesis of the metal ECO revision of the bank

# ============================================================================
# Metal ECO layout
# ============================================================================
# The stage runs in a work folder of its own, on a copy of the ECO
# revision's final database, and changes wires only.
MECO_FLOW    := $(MECO_LAYOUT)/flow
MECO_RESULTS := $(MECO_FLOW)/results/asap7/dcw_bank/meco
MECO_REPORTS := $(MECO_FLOW)/reports/asap7/dcw_bank/meco

# $(call meco_orfs,TARGETS) runs steps of the layout flow for the metal ECO.
meco_orfs = flock $(MECO_LAYOUT)/flow.lock \
            $(MAKE) --no-print-directory -C $(MECO_FLOW) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ROOT)/flow/dcw_bank/config.mk WORK_HOME=$(MECO_FLOW) FLOW_VARIANT=meco \
              OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(MECO_LAYOUT)/synth/dcw_bank.v \
              NUM_CORES=$(MECO_THREADS) $(1)

meco_layout_inputs = $(ECO_LAYOUT)/final/dcw_bank.odb $(ECO_LAYOUT)/scan_chains.txt \
                     $(addprefix $(FLOW_SCRIPTS)/, meco_bank.tcl eco_bank_util.tcl scan_common.tcl \
                       routing_layers.tcl final_summary.tcl stage_report.tcl path_util.tcl)

.PHONY: meco-layout meco-views
meco-layout: $(MECO_LAYOUT)/layout.done  ## metal ECO of the routed ECO bank, to GDS
meco-views: $(MECO_LAYOUT)/views.done    ## LEF and Liberty of the metal ECO revision at SS, TT and FF

$(MECO_LAYOUT)/layout.stamp: FORCE | $(MECO_LAYOUT)/synth.done $(ECO_LAYOUT)/layout.done
	$(call write_stamp,$(meco_layout_inputs),$(pnr_version) $(MECO_THREADS) $(call config_hash,dcw_bank,design|libraries|clock tree|routing|finish))

# The stage's change record goes beside the final files.
$(MECO_LAYOUT)/layout.done: $(MECO_LAYOUT)/layout.stamp
	rm -rf $(MECO_FLOW) $(MECO_LAYOUT)/final $(MECO_LAYOUT)/base
	mkdir -p $(MECO_FLOW) $(MECO_LAYOUT)/final $(MECO_LAYOUT)/base
	cp $(ECO_LAYOUT)/final/dcw_bank.odb $(MECO_LAYOUT)/base/6_final.odb
	$(call meco_orfs,MECO_BASE_DB=$(MECO_LAYOUT)/base/6_final.odb \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/meco_bank.tcl RUN_LOG_NAME_STEM=6_meco run) > $(MECO_LAYOUT)/6_meco.log 2>&1
	$(call meco_orfs,do-gds) >> $(MECO_LAYOUT)/6_meco.log 2>&1
	for kind in odb def v sdc spef gds; do \
	  cp $(MECO_RESULTS)/6_final.$$kind $(MECO_LAYOUT)/final/dcw_bank.$$kind || exit 1; \
	done
	cp $(ECO_LAYOUT)/scan_chains.txt $(MECO_LAYOUT)/scan_chains.txt
	cp $(MECO_REPORTS)/6_final_summary.rpt $(MECO_LAYOUT)/final/timing.rpt
	cp $(MECO_REPORTS)/6_meco_changes.rpt $(MECO_LAYOUT)/final/changes.rpt
	$(call layout_image,dcw_bank,$(MECO_LAYOUT)/final/dcw_bank.def,$(MECO_LAYOUT)/final/routed.png,0)
	cat $(MECO_LAYOUT)/final/changes.rpt
	touch $@

# ---------------------------------------------------------------- views
$(MECO_LAYOUT)/views.stamp: FORCE | $(MECO_LAYOUT)/layout.done
	$(call write_stamp,$(MECO_LAYOUT)/final/dcw_bank.odb $(FLOW_SCRIPTS)/abstract.tcl $(ROOT)/constraints/dcw_bank.func.sdc,)

$(MECO_LAYOUT)/views.done: $(MECO_LAYOUT)/views.stamp
	rm -rf $(MECO_LAYOUT)/views && mkdir -p $(MECO_LAYOUT)/views
	for corner in slow typ fast; do \
	  $(call meco_orfs,CORNERS=$$corner VIEWS_STAGE=6_final VIEWS_DIR=$(MECO_LAYOUT)/views \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=6_final_views_$$corner run) \
	    > $(MECO_LAYOUT)/views/views_$$corner.log 2>&1 || exit 1; \
	done
	ls $(MECO_LAYOUT)/views/dcw_bank.lef $(foreach corner,SS TT FF,$(MECO_LAYOUT)/views/dcw_bank_$(corner).lib)
	touch $@

# ---------------------------------------------------------------- cell count
# A metal-only change adds, removes, resizes and moves no cell.
.PHONY: meco-count
meco-count: $(MECO_LAYOUT)/layout.done  ## cells that the metal ECO changed, which must be none
	@python3 -B scripts/eco_count.py $(ECO_LAYOUT)/final/dcw_bank.def $(MECO_LAYOUT)/final/dcw_bank.def \
	  --limit 0 | tee $(MECO_LAYOUT)/cell_count.txt; exit $${PIPESTATUS[0]}

# ============================================================================
# Scan shift through the chains of the metal ECO revision
# ============================================================================
.PHONY: checks-scan-meco
checks-scan-meco: ## shift a pattern through every scan chain of the metal ECO revision
	@$(MAKE) --no-print-directory checks-scan-eco ECO_SCAN_DIR=$(CHECKS_DIR)/scan/dcw_bank_meco \
	  ECO_SCAN_NETLIST=$(MECO_LAYOUT)/final/dcw_bank.v ECO_SCAN_CHAINS=$(MECO_LAYOUT)/scan_chains.txt \
	  ECO_SCAN_LABEL=dcw_bank_meco

# ---------------------------------------------------------------- picture
.PHONY: meco-images
meco-images: $(ROOT)/doc/images/dcw_bank_meco_routed.png  ## routed metal ECO bank for the documents

$(ROOT)/doc/images/dcw_bank_meco_routed.png: $(MECO_LAYOUT)/layout.done
	mkdir -p $(dir $@)
	convert $(MECO_LAYOUT)/final/routed.png -resize '800x800>' -colors 64 $@
