# ============================================================================
# eco_layout.mk : ECO revision of the routed bank
# ============================================================================
ECO_LAYOUT    := $(BUILD)/dcw_bank_eco
ECO_THREADS   ?= 4
ECO_PATCH_TOP := dcw_bank_port_arb_eco

# The base flow's bank sources, taken from the patched copy.
ECO_RTL          = $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL_dcw_bank))
ECO_MACRO_LIBS   = $(foreach sram,$(SRAMS_dcw_bank),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
ECO_SYNTH_INPUTS = $(ECO_RTL) $(ECO_MACRO_LIBS) $(ROOT)/constraints/dcw_bank.func.sdc \
                   $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(ROOT)/tools/eco_layout.mk
ECO_PATCH_INPUTS = $(ROOT)/eco/$(ECO_PATCH_TOP).sv $(ROOT)/eco/$(ECO_PATCH_TOP).sdc \
                   $(ROOT)/tools/synth.tcl $(ROOT)/tools/eco_layout.mk

include tools/eco_layout.mk

.PHONY: eco-synth eco-patch
eco-synth: $(ECO_LAYOUT)/synth.done  ## synthesis of the ECO revision of the bank
eco-patch: $(ECO_LAYOUT)/patch.done  ## synthesis of the ECO's new logic alone

# ============================================================================
# ECO layout
# ============================================================================
# The layout flow runs in a work folder of the ECO's own, on a copy of the
# base's final database, so that the base stays as make rebuilt it.
ECO_FLOW    := $(ECO_LAYOUT)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/dcw_bank/eco
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/dcw_bank/eco
ECO_BASE    := $(BUILD)/dcw_bank

# $(call eco_orfs,TARGETS) runs steps of the layout flow for the ECO.
eco_orfs = flock $(ECO_LAYOUT)/flow.lock \
           $(MAKE) --no-print-directory -C $(ECO_FLOW) -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(ROOT)/flow/dcw_bank/config.mk WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=eco \
             OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(ECO_LAYOUT)/synth/dcw_bank.v \
             NUM_CORES=$(ECO_THREADS) $(1)

eco_layout_inputs = $(ECO_BASE)/final/dcw_bank.odb $(ECO_BASE)/scan_chains.txt \
                    $(ECO_LAYOUT)/patch/$(ECO_PATCH_TOP).v \
                    $(addprefix $(FLOW_SCRIPTS)/, eco_bank.tcl eco_bank_util.tcl scan_common.tcl \
                      routing_layers.tcl final_summary.tcl stage_report.tcl path_util.tcl)

.PHONY: eco-layout eco-views
eco-layout: $(ECO_LAYOUT)/layout.done  ## ECO revision of the bank on the routed base, to GDS
eco-views: $(ECO_LAYOUT)/views.done    ## LEF and Liberty of the ECO revision at SS, TT and FF

$(ECO_LAYOUT)/layout.stamp: FORCE | $(ECO_LAYOUT)/synth.done $(ECO_LAYOUT)/patch.done $(ECO_BASE)/final.done
	$(call write_stamp,$(eco_layout_inputs),$(pnr_version) $(ECO_THREADS) $(call config_hash,dcw_bank,design|libraries|clock tree|routing|finish))

# The base's final database and chains are copied first. The ECO script
# writes the stage's results under the flow's final names, and the GDS is
# streamed from its DEF as the base's final stage does.
$(ECO_LAYOUT)/layout.done: $(ECO_LAYOUT)/layout.stamp
	rm -rf $(ECO_FLOW) $(ECO_LAYOUT)/final $(ECO_LAYOUT)/base
	mkdir -p $(ECO_FLOW) $(ECO_LAYOUT)/final $(ECO_LAYOUT)/base
	cp $(ECO_BASE)/final/dcw_bank.odb $(ECO_LAYOUT)/base/6_final.odb
	cp $(ECO_BASE)/scan_chains.txt $(ECO_LAYOUT)/base/scan_chains.txt
	$(call eco_orfs,ECO_BASE_DB=$(ECO_LAYOUT)/base/6_final.odb ECO_BASE_CHAINS=$(ECO_LAYOUT)/base/scan_chains.txt \
	  ECO_PATCH_NETLIST=$(ECO_LAYOUT)/patch/$(ECO_PATCH_TOP).v \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_bank.tcl RUN_LOG_NAME_STEM=6_eco run) > $(ECO_LAYOUT)/6_eco.log 2>&1
	$(call eco_orfs,do-gds) >> $(ECO_LAYOUT)/6_eco.log 2>&1
	for kind in odb def v sdc spef gds; do \
	  cp $(ECO_RESULTS)/6_final.$$kind $(ECO_LAYOUT)/final/dcw_bank.$$kind || exit 1; \
	done
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_LAYOUT)/scan_chains.txt
	cp $(ECO_REPORTS)/6_final_summary.rpt $(ECO_LAYOUT)/final/timing.rpt
	$(call layout_image,dcw_bank,$(ECO_LAYOUT)/final/dcw_bank.def,$(ECO_LAYOUT)/final/routed.png,0)
	head -24 $(ECO_LAYOUT)/final/timing.rpt
	touch $@

# ---------------------------------------------------------------- views
# One corner a session, as the base's views are written.
$(ECO_LAYOUT)/views.stamp: FORCE | $(ECO_LAYOUT)/layout.done
	$(call write_stamp,$(ECO_LAYOUT)/final/dcw_bank.odb $(FLOW_SCRIPTS)/abstract.tcl $(ROOT)/constraints/dcw_bank.func.sdc,)

$(ECO_LAYOUT)/views.done: $(ECO_LAYOUT)/views.stamp
	rm -rf $(ECO_LAYOUT)/views && mkdir -p $(ECO_LAYOUT)/views
	for corner in slow typ fast; do \
	  $(call eco_orfs,CORNERS=$$corner VIEWS_STAGE=6_final VIEWS_DIR=$(ECO_LAYOUT)/views \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=6_final_views_$$corner run) \
	    > $(ECO_LAYOUT)/views/views_$$corner.log 2>&1 || exit 1; \
	done
	ls $(ECO_LAYOUT)/views/dcw_bank.lef $(foreach corner,SS TT FF,$(ECO_LAYOUT)/views/dcw_bank_$(corner).lib)
	touch $@

# ---------------------------------------------------------------- cell count
# The ECO may add or move at most 200 cells of the base.
ECO_CELL_LIMIT ?= 200

.PHONY: eco-count
eco-count: $(ECO_LAYOUT)/layout.done  ## cells that the ECO added, removed, resized and moved
	@python3 -B scripts/eco_count.py $(ECO_BASE)/final/dcw_bank.def $(ECO_LAYOUT)/final/dcw_bank.def \
	  --limit $(ECO_CELL_LIMIT) | tee $(ECO_LAYOUT)/cell_count.txt; exit $${PIPESTATUS[0]}

# ============================================================================
# Scan shift through the chains of the ECO revision
# ============================================================================
# The routed ECO netlist with the ECO's chain file, which has the three age
# flops in chain order. The chain file goes where the length script looks
# for the bank's.
ECO_SCAN_DIR     ?= $(CHECKS_DIR)/scan/dcw_bank_eco
ECO_SCAN_NETLIST ?= $(ECO_LAYOUT)/final/dcw_bank.v
ECO_SCAN_CHAINS  ?= $(ECO_LAYOUT)/scan_chains.txt
ECO_SCAN_LABEL   ?= dcw_bank_eco

.PHONY: checks-scan-eco
checks-scan-eco: $(CHECKS_DIR)/models/cells.v  ## shift a pattern through every scan chain of the ECO revision
	@work=$(ECO_SCAN_DIR); \
	  rm -rf $$work && mkdir -p $$work/dcw_bank; \
	  fail() { echo "FAIL  scan $(ECO_SCAN_LABEL): $$1"; $(call checks_row,scan-$(ECO_SCAN_LABEL),"$$1"); exit 1; }; \
	  [ -f $(ECO_SCAN_NETLIST) ] || fail "cannot run, no ECO netlist at $(ECO_SCAN_NETLIST:$(ROOT)/%=%)"; \
	  cp $(ECO_SCAN_CHAINS) $$work/dcw_bank/scan_chains.txt 2>/dev/null || \
	    fail "cannot run, no ECO chain file at $(ECO_SCAN_CHAINS:$(ROOT)/%=%)"; \
	  lengths=$$($(CHECKS_PYTHON) -B scripts/scan_lengths.py dcw_bank --build $$work 2>&1) || fail "cannot run, $$lengths"; \
	  $(call scan_sim,$$work/shift.log,dcw_bank,$(SCAN_PORTS_dcw_bank),, \
	    $(CHECKS_DIR)/models/cells.v $(CHECK_SRAM_MODELS) $(ECO_SCAN_NETLIST) tests/scan_shift_tb.sv,$$lengths); \
	  status=$$?; \
	  grep -o 'scan: chain .*' $$work/shift.log; \
	  result=$$(grep -E '^SCAN (PASS|FAIL)' $$work/shift.log | tail -1); \
	  if [ $$status -ne 0 ] || [ "$${result#SCAN PASS}" = "$$result" ]; then \
	    fail "$${result:-no result, see $${work#$(ROOT)/}/shift.log}, $$(grep -o 'scan: chain .*' $$work/shift.log | grep -v passes | sed 's/^scan: //' | head -2 | paste -s -d ';' | sed 's/;/; /g')"; \
	  fi; \
	  echo "pass  scan $(ECO_SCAN_LABEL): $${result#SCAN PASS: }"; \
	  $(call checks_row,scan-$(ECO_SCAN_LABEL))

# ---------------------------------------------------------------- picture
.PHONY: eco-images
eco-images: $(ROOT)/doc/images/dcw_bank_eco_routed.png  ## routed ECO bank for the documents

$(ROOT)/doc/images/dcw_bank_eco_routed.png: $(ECO_LAYOUT)/layout.done
	mkdir -p $(dir $@)
	convert $(ECO_LAYOUT)/final/routed.png -resize '800x800>' -colors 64 $@
