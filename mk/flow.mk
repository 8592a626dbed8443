# ============================================================================
# flow.mk : synthesis and layout of each level, restarted by content
# ============================================================================
# Each stage keeps a stamp of its inputs' hashes. A stamp file is rewritten
# only when a hash changes, so make restarts the first stage whose inputs
# differ and every stage after it, whatever the file dates say.

FLOW_HOME    ?= /opt/orfs/flow
FLOW_LEVELS  := dcw_bank dcw_walker dcw_top
FLOW_THREADS ?= 8
RTL_DIR      ?= $(ROOT)/rtl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- sources
RTL_SHARED := $(RTL_DIR)/dcw_pkg.sv \
              $(RTL_DIR)/dcw_clock_gate.sv \
              $(RTL_DIR)/dcw_sync.sv \
              $(RTL_DIR)/dcw_reset_sync.sv

RTL_dcw_bank   ?= $(RTL_SHARED) $(RTL_DIR)/dcw_sram_tag.sv $(RTL_DIR)/dcw_sram_data.sv \
                  $(sort $(wildcard $(RTL_DIR)/dcw_bank*.sv))
RTL_dcw_walker ?= $(RTL_SHARED) $(RTL_DIR)/dcw_sram_layout.sv \
                  $(sort $(wildcard $(RTL_DIR)/dcw_walker*.sv))
RTL_dcw_top    ?= $(RTL_DIR)/dcw_pkg.sv \
                  $(filter-out $(RTL_DIR)/dcw_pkg.sv $(RTL_DIR)/dcw_bank_% $(RTL_DIR)/dcw_walker_%, \
                    $(sort $(wildcard $(RTL_DIR)/*.sv)))

SRAMS_dcw_bank   := fakeram_32x46 fakeram_256x128
SRAMS_dcw_walker := fakeram7_128x64
SRAMS_dcw_top    :=

PARTITIONS := dcw_bank dcw_walker

# ---------------------------------------------------------------- stage inputs
FLOW_SCRIPTS := $(ROOT)/flow/scripts

synth_inputs = $(RTL_$(1)) $(ROOT)/constraints/$(1).func.sdc \
               $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
               $(foreach sram,$(SRAMS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

floorplan_inputs = $(call synth_netlist,$(1)) $(ROOT)/flow/$(1)/config.mk \
                   $(ROOT)/constraints/$(1).func.sdc \
                   $(addprefix $(FLOW_SCRIPTS)/, flow.sdc routing_layers.tcl \
                     pin_edges.tcl pins_$(1).tcl macro_util.tcl floorplan_$(1).tcl write_def.tcl \
                     scan_common.tcl scan_swap.tcl eco_keep.tcl layout_image.tcl \
                     $(if $(filter dcw_top,$(1)),pdn_top.tcl layer_rc_top.tcl,pdn_partition.tcl)) \
                   $(if $(filter dcw_top,$(1)),$(foreach part,$(PARTITIONS),$(call views,$(part))))

place_inputs = $(BUILD)/$(1)/floorplan.stamp \
               $(addprefix $(FLOW_SCRIPTS)/, scan_common.tcl scan_stitch.tcl eco_room.tcl \
                 place_repair.tcl path_util.tcl place_report.tcl layout_image.tcl)

abstract_inputs = $(BUILD)/$(1)/place.stamp $(FLOW_SCRIPTS)/abstract.tcl

views = $(BUILD)/$(1)/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/$(1)_$(corner).lib)

# $(call write_stamp,FILES,SETTINGS) rewrites $@ only if a hash changed.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@D)) $(basename $(notdir $@)): inputs changed"; fi
endef

# ---------------------------------------------------------------- layout flow
orfs_work    = $(BUILD)/flow/$(1)
orfs_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/base
orfs_reports = $(BUILD)/flow/$(1)/reports/asap7/$(1)/base

# $(call orfs,LEVEL,TARGETS) runs stages of the layout flow with their hooks.
# FLOW_ARGS_LEVEL passes further settings to one level's flow, for trials.
orfs = $(MAKE) --no-print-directory -C $(call orfs_work,$(1)) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call orfs_work,$(1)) \
         OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(call synth_netlist,$(1)) \
         NUM_CORES=$(FLOW_THREADS) $(FLOW_ARGS_$(1)) $(2)

image_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach sram,$(SRAMS_$(1)),$(PLATFORM_DIR)/lef/$(sram).lef) \
             $(if $(filter dcw_top,$(1)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part).lef))

# $(call layout_image,LEVEL,DEF,PNG,GRID) draws a layout with the open viewer.
layout_image = LAYOUT_LEFS="$(call image_lefs,$(1))" LAYOUT_DEF=$(2) LAYOUT_IMAGE=$(3) LAYOUT_GRID=$(4) \
               QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 1 \
               $(FLOW_SCRIPTS)/layout_image.tcl > $(basename $(3))_image.log 2>&1

# Every stage saves its database, and a DEF of it for the open tools.
define level_rules

.PHONY: synth-$(1) floorplan-$(1) place-$(1)
synth-$(1): $(BUILD)/$(1)/synth.done
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
place-$(1): $(BUILD)/$(1)/place.done

$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call write_stamp,$$(call synth_inputs,$(1)),$$(synth_version))

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/synth.stamp
	rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	$$(call synth_run,$(1),$(ROOT)/constraints/$(1).func.sdc,$$(foreach sram,$(SRAMS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$$(sram).lib),$$(RTL_$(1)),$(FLOW_THREADS))
	cat $(BUILD)/$(1)/synth/cell_counts.txt
	touch $$@

$(BUILD)/$(1)/floorplan.stamp: FORCE | $(BUILD)/$(1)/synth.done
	$$(call write_stamp,$$(call floorplan_inputs,$(1)),$$(pnr_version) $(FLOW_THREADS) $(FLOW_ARGS_$(1)))

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/floorplan.stamp
	rm -rf $(call orfs_work,$(1)) && mkdir -p $(call orfs_work,$(1))
	$$(call orfs,$(1),do-yosys-canonicalize do-yosys do-1_synth do-floorplan) > $(BUILD)/$(1)/floorplan.log 2>&1
	$$(call orfs,$(1),RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl DEF_STAGE=2_floorplan run) >> $(BUILD)/$(1)/floorplan.log 2>&1
	cp $(call orfs_results,$(1))/2_floorplan.def $(BUILD)/$(1)/floorplan.def
	$$(call layout_image,$(1),$(BUILD)/$(1)/floorplan.def,$(BUILD)/$(1)/floorplan.png,1)
	touch $$@

$(BUILD)/$(1)/place.stamp: FORCE | $(BUILD)/$(1)/floorplan.done
	$$(call write_stamp,$$(call place_inputs,$(1)),)

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/place.stamp
	rm -f $(call orfs_results,$(1))/3_* $(call orfs_reports,$(1))/3_*
	$$(call orfs,$(1),do-place) > $(BUILD)/$(1)/place.log 2>&1
	cp $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.def \
	   $(call orfs_results,$(1))/scan_chains.txt $(BUILD)/$(1)/
	cp $(call orfs_reports,$(1))/3_place_timing.rpt $(BUILD)/$(1)/place_timing.rpt
	$$(call layout_image,$(1),$(BUILD)/$(1)/3_place.def,$(BUILD)/$(1)/place.png,0)
	cat $(BUILD)/$(1)/place_timing.rpt
	touch $$@

endef

# Partitions go to the top as macros, with a LEF and each corner's Liberty
# written from the placed database, one corner per session.
define partition_rules

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/views.done

$(BUILD)/$(1)/views.stamp: FORCE | $(BUILD)/$(1)/place.done
	$$(call write_stamp,$$(call abstract_inputs,$(1)),)

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.stamp
	for corner in slow typ fast; do \
	  $$(call orfs,$(1),CORNERS=$$$$corner RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=views_$$$$corner run) \
	    > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 || exit 1; \
	  cp $(call orfs_results,$(1))/$(1)_$$$$corner.lib $(BUILD)/$(1)/ || exit 1; \
	done
	cp $(call orfs_results,$(1))/$(1).lef $(BUILD)/$(1)/
	touch $$@

$(call views,$(1)): $(BUILD)/$(1)/views.done

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach part,$(PARTITIONS),$(eval $(call partition_rules,$(part))))

synth-dcw_bank:        ## synthesis of the bank at SS
synth-dcw_walker:      ## synthesis of the walker at SS
synth-dcw_top:         ## synthesis of the top at SS, partitions as black boxes
floorplan-dcw_bank:    ## bank floorplan, pins, grid and scan flops
floorplan-dcw_walker:  ## walker floorplan, pins, grid and scan flops
floorplan-dcw_top:     ## top floorplan, pins and grid over the partition views
place-dcw_bank:        ## bank placement, scan chains and placed timing at SS
place-dcw_walker:      ## walker placement, scan chains and placed timing at SS
place-dcw_top:         ## top placement, scan chains and placed timing at SS
views-dcw_bank:        ## LEF and Liberty of the placed bank
views-dcw_walker:      ## LEF and Liberty of the placed walker

# The top's floorplan reads the partitions' views.
$(BUILD)/dcw_top/floorplan.stamp: | $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views.done)

# ---------------------------------------------------------------- pictures
# The placed layouts for the documents, at most 1600 pixels wide.
.PHONY: flow-images
flow-images: $(foreach level,$(FLOW_LEVELS),$(ROOT)/doc/images/$(level)_placed.png)  ## placed layouts for the documents

$(ROOT)/doc/images/%_placed.png: $(BUILD)/%/place.done
	mkdir -p $(dir $@)
	convert $(BUILD)/$*/place.png -resize '1600x1600>' $@

.PHONY: FORCE
FORCE:
