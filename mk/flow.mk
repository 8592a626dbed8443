# ============================================================================
# flow.mk : synthesis and layout of each level, restarted by content
# ============================================================================
# Each stage keeps a stamp of its inputs' hashes. A stamp file is rewritten
# only when a hash changes, so make restarts the first stage whose inputs
# differ and every stage after it, whatever the file dates say. A stage
# takes only its own sections of a level's config.mk, so that a routing
# setting does not restart the floorplan.

FLOW_HOME    ?= /opt/orfs/flow
# The 1.1 GHz speed grade builds the same modules as levels of their own,
# named with the grade's suffix, in folders and work areas of their own.
GRADE        := f1100
GRADE_LEVELS := $(addsuffix _$(GRADE),dcw_bank dcw_walker dcw_top)
FLOW_LEVELS  := dcw_bank dcw_walker dcw_top $(GRADE_LEVELS)

# $(call module_of,LEVEL): the RTL module that a level builds
module_of = $(patsubst %_$(GRADE),%,$(1))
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

# The grade's levels build the frozen base RTL with the same SRAMs.
$(foreach level,$(GRADE_LEVELS),$(eval RTL_$(level) = $$(RTL_$(call module_of,$(level)))) \
  $(eval SRAMS_$(level) := $(SRAMS_$(call module_of,$(level)))))

# $(call partitions_of,TOP): the partition levels that a top reads
PARTITIONS := dcw_bank dcw_walker
partitions_of = $(if $(filter %_$(GRADE),$(1)),$(addsuffix _$(GRADE),$(PARTITIONS)),$(PARTITIONS))

# ---------------------------------------------------------------- stage inputs
FLOW_SCRIPTS := $(ROOT)/flow/scripts

# $(call config_hash,LEVEL,TITLES): hash of the config.mk sections whose
# ruled titles are listed, parted by '|'
config_hash = $(shell awk -v titles='|$(2)|' '/^\# -+ /{title = $$0; sub(/^\# -+ /, "", title); \
                on = index(titles, "|" title "|") > 0} on && NF' $(ROOT)/flow/$(1)/config.mk | sha256sum | cut -c1-16)
layout_sections := design|partitions|libraries|floorplan|placement

synth_inputs = $(RTL_$(1)) $(ROOT)/constraints/$(1).func.sdc \
               $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk \
               $(foreach sram,$(SRAMS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

floorplan_inputs = $(call synth_netlist,$(1)) \
                   $(ROOT)/constraints/$(1).func.sdc \
                   $(addprefix $(FLOW_SCRIPTS)/, flow.sdc routing_layers.tcl \
                     pin_edges.tcl pins_$(call module_of,$(1)).tcl macro_util.tcl floorplan_$(call module_of,$(1)).tcl write_def.tcl \
                     scan_common.tcl scan_swap.tcl eco_keep.tcl eco_bank_util.tcl layout_image.tcl \
                     $(if $(filter dcw_top,$(call module_of,$(1))),pdn_top.tcl layer_rc_top.tcl plan_top.tcl sdc_top.tcl,pdn_partition.tcl)) \
                   $(if $(filter dcw_top,$(call module_of,$(1))),$(foreach part,$(call partitions_of,$(1)),$(call views,$(part))))

place_inputs = $(BUILD)/$(1)/floorplan.stamp \
               $(addprefix $(FLOW_SCRIPTS)/, scan_common.tcl scan_stitch.tcl spare_cells.tcl eco_room.tcl \
                 place_repair.tcl path_util.tcl place_report.tcl place_check.tcl macro_util.tcl \
                 layout_image.tcl) \
               $(if $(filter dcw_top_$(GRADE),$(1)),$(FLOW_SCRIPTS)/bus_plan_top.tcl $(FLOW_SCRIPTS)/channel_clear_top.tcl)

cts_inputs   = $(BUILD)/$(1)/place.stamp \
               $(addprefix $(FLOW_SCRIPTS)/, cts_prepare.tcl cts_repair.tcl stage_report.tcl \
                 $(if $(filter dcw_walker,$(call module_of,$(1))),cts_prepare_walker.tcl cts_root_level.tcl cts_repair_walker.tcl))
grt_inputs   = $(BUILD)/$(1)/cts.stamp $(FLOW_SCRIPTS)/grt_report.tcl \
               $(if $(filter dcw_walker,$(call module_of,$(1))),$(FLOW_SCRIPTS)/grt_prepare_walker.tcl)
route_inputs = $(BUILD)/$(1)/grt.stamp $(FLOW_SCRIPTS)/route_check.tcl $(ROOT)/tools/hooks/route_repair.tcl
final_inputs = $(BUILD)/$(1)/route.stamp $(FLOW_SCRIPTS)/final_summary.tcl \
               $(if $(filter dcw_bank_$(GRADE),$(1)),$(FLOW_SCRIPTS)/macro_via_clear.tcl)

# Placed abstracts let the top start before the partitions are routed. The
# views that the top is closed with come from the routed database.
abstract_inputs = $(BUILD)/$(1)/place.stamp $(FLOW_SCRIPTS)/abstract.tcl
views_inputs    = $(BUILD)/$(1)/final.stamp $(FLOW_SCRIPTS)/abstract.tcl

# The files carry the module's name, in the level's folder.
abstracts = $(BUILD)/$(1)/$(call module_of,$(1)).lef \
            $(foreach corner,slow typ fast,$(BUILD)/$(1)/$(call module_of,$(1))_$(corner).lib)
views     = $(BUILD)/$(1)/views/$(call module_of,$(1)).lef \
            $(foreach corner,SS TT FF,$(BUILD)/$(1)/views/$(call module_of,$(1))_$(corner).lib)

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
orfs_logs    = $(BUILD)/flow/$(1)/logs/asap7/$(1)/base

# $(call orfs,LEVEL,TARGETS) runs stages of the layout flow with their hooks.
# FLOW_ARGS_LEVEL passes further settings to one level's flow, for trials.
# A lock keeps two make runs out of one level's work folder at a time.
orfs = flock $(BUILD)/flow/$(1).lock \
       $(MAKE) --no-print-directory -C $(call orfs_work,$(1)) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(call orfs_work,$(1)) \
         OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(call synth_netlist,$(1)) \
         NUM_CORES=$(FLOW_THREADS) $(FLOW_ARGS_$(1)) $(2)

image_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach sram,$(SRAMS_$(1)),$(PLATFORM_DIR)/lef/$(sram).lef) \
             $(if $(filter dcw_top,$(call module_of,$(1))),$(foreach part,$(call partitions_of,$(1)),$(or $(wildcard $(filter %.lef,$(call views,$(part)))),$(filter %.lef,$(call abstracts,$(part))))))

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
	$$(call write_stamp,$$(call floorplan_inputs,$(1)),$$(pnr_version) $(FLOW_THREADS) $(FLOW_ARGS_$(1)) $$(call config_hash,$(1),$(layout_sections)))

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
	$$(call orfs,$(1),RUN_SCRIPT=$(FLOW_SCRIPTS)/place_check.tcl RUN_LOG_NAME_STEM=3_place_check run) \
	  > $(BUILD)/$(1)/place_check.log 2>&1 || { cat $(call orfs_reports,$(1))/3_place_check.rpt; exit 1; }
	cp $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.def \
	   $(call orfs_results,$(1))/scan_chains.txt $(BUILD)/$(1)/
	cp $(call orfs_reports,$(1))/3_place_timing.rpt $(BUILD)/$(1)/place_timing.rpt
	$$(call layout_image,$(1),$(BUILD)/$(1)/3_place.def,$(BUILD)/$(1)/place.png,0)
	cat $(BUILD)/$(1)/place_timing.rpt $(call orfs_reports,$(1))/3_place_check.rpt
	touch $$@

endef

# $(call save_stage,LEVEL,STAGE) writes a DEF of a saved stage and copies
# both to the level's build folder.
save_stage = $(call orfs,$(1),RUN_SCRIPT=$(FLOW_SCRIPTS)/write_def.tcl DEF_STAGE=$(2) \
               RUN_LOG_NAME_STEM=$(2)_def run) >> $(BUILD)/$(1)/$(2).log 2>&1 && \
             cp $(call orfs_results,$(1))/$(2).odb $(call orfs_results,$(1))/$(2).def $(BUILD)/$(1)/

# $(call write_views,LEVEL,STAGE,FOLDER): a LEF and each corner's Liberty,
# one corner per session, since a session with several corners loaded gives
# every view the slow clock-to-output.
write_views = for corner in slow typ fast; do \
                $(call orfs,$(1),CORNERS=$$corner VIEWS_STAGE=$(2) VIEWS_DIR=$(3) \
                  RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=$(2)_views_$$corner run) \
                  > $(3)/views_$$corner.log 2>&1 || exit 1; \
              done

# The partitions go on from placement to routed databases, GDS and the views
# that the top reads them by. Each stage saves its database and a DEF.
define partition_rules

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) abstract-$(1) views-$(1)
cts-$(1): $(BUILD)/$(1)/cts.done
grt-$(1): $(BUILD)/$(1)/grt.done
route-$(1): $(BUILD)/$(1)/route.done
final-$(1): $(BUILD)/$(1)/final.done
abstract-$(1): $(BUILD)/$(1)/abstract.done
views-$(1): $(BUILD)/$(1)/views.done

$(BUILD)/$(1)/cts.stamp: FORCE | $(BUILD)/$(1)/place.done
	$$(call write_stamp,$$(call cts_inputs,$(1)),$$(call config_hash,$(1),clock tree))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.stamp
	rm -f $(call orfs_results,$(1))/[456]_* $(call orfs_reports,$(1))/[456]_*
	$$(call orfs,$(1),do-cts) > $(BUILD)/$(1)/4_cts.log 2>&1
	$$(call save_stage,$(1),4_cts)
	cp $(call orfs_reports,$(1))/4_cts_summary.rpt $(BUILD)/$(1)/cts_summary.rpt
	head -22 $(BUILD)/$(1)/cts_summary.rpt
	touch $$@

# Global routing fails on any overflow that its iterations leave.
$(BUILD)/$(1)/grt.stamp: FORCE | $(BUILD)/$(1)/cts.done
	$$(call write_stamp,$$(call grt_inputs,$(1)),$$(call config_hash,$(1),routing))

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.stamp
	rm -f $(call orfs_results,$(1))/5_* $(call orfs_results,$(1))/6_* $(call orfs_reports,$(1))/[56]_*
	$$(call orfs,$(1),do-5_1_grt) > $(BUILD)/$(1)/5_1_grt.log 2>&1
	$$(call save_stage,$(1),5_1_grt)
	{ cat $(call orfs_reports,$(1))/5_1_grt_summary.rpt; echo; \
	  grep -A12 'Final congestion report' $(call orfs_logs,$(1))/5_1_grt.log; } > $(BUILD)/$(1)/grt_summary.rpt
	head -22 $(BUILD)/$(1)/grt_summary.rpt
	grep -A12 'Final congestion report' $(BUILD)/$(1)/grt_summary.rpt
	touch $$@

# Detailed routing refuses a layout that is far from closing at global
# route; the repair after it runs on the extracted wires.
$(BUILD)/$(1)/route.stamp: FORCE | $(BUILD)/$(1)/grt.done
	$$(call write_stamp,$$(call route_inputs,$(1)),)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.stamp
	rm -f $(call orfs_results,$(1))/5_[23]_* $(call orfs_results,$(1))/5_route* $(call orfs_results,$(1))/6_*
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(BUILD)/$(1)/5_route.log 2>&1
	$$(call save_stage,$(1),5_route)
	cp $(call orfs_reports,$(1))/5_route_drc.rpt $(BUILD)/$(1)/route_drc.rpt
	grep -E 'FLW-0920|RCX-09(10|11|12|13)' $(call orfs_logs,$(1))/5_2_route.log
	touch $$@

# The final database, DEF, netlist and extraction, and the GDS streamed by
# the open viewer with the platform's layer map, at the paths that the
# level's sign-off configuration names.
$(BUILD)/$(1)/final.stamp: FORCE | $(BUILD)/$(1)/route.done
	$$(call write_stamp,$$(call final_inputs,$(1)),$$(call config_hash,$(1),finish))

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.stamp
	rm -rf $(call orfs_results,$(1))/6_* $(BUILD)/$(1)/final && mkdir -p $(BUILD)/$(1)/final
	$$(call orfs,$(1),do-finish) > $(BUILD)/$(1)/6_final.log 2>&1
	$$(call orfs,$(1),do-gds) >> $(BUILD)/$(1)/6_final.log 2>&1
	for kind in odb def v sdc spef gds; do \
	  cp $(call orfs_results,$(1))/6_final.$$$$kind $(BUILD)/$(1)/final/$(1).$$$$kind || exit 1; \
	done
	cp $(call orfs_reports,$(1))/6_final_summary.rpt $(BUILD)/$(1)/final/timing.rpt
	$$(call layout_image,$(1),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/final/routed.png,0)
	head -24 $(BUILD)/$(1)/final/timing.rpt
	touch $$@

$(BUILD)/$(1)/abstract.stamp: FORCE | $(BUILD)/$(1)/place.done
	$$(call write_stamp,$$(call abstract_inputs,$(1)),)

$(BUILD)/$(1)/abstract.done: $(BUILD)/$(1)/abstract.stamp
	$$(call write_views,$(1),3_place,$(BUILD)/$(1))
	touch $$@

$(BUILD)/$(1)/views.stamp: FORCE | $(BUILD)/$(1)/final.done
	$$(call write_stamp,$$(call views_inputs,$(1)),)

$(BUILD)/$(1)/views.done: $(BUILD)/$(1)/views.stamp
	rm -rf $(BUILD)/$(1)/views && mkdir -p $(BUILD)/$(1)/views
	$$(call write_views,$(1),6_final,$(BUILD)/$(1)/views)
	touch $$@

$(call abstracts,$(1)): $(BUILD)/$(1)/abstract.done
$(call views,$(1)): $(BUILD)/$(1)/views.done

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))
$(foreach part,$(PARTITIONS) $(call partitions_of,dcw_top_$(GRADE)),$(eval $(call partition_rules,$(part))))

synth-dcw_bank:        ## synthesis of the bank at SS
synth-dcw_walker:      ## synthesis of the walker at SS
synth-dcw_top:         ## synthesis of the top at SS, partitions as black boxes
floorplan-dcw_bank:    ## bank floorplan, pins, grid and scan flops
floorplan-dcw_walker:  ## walker floorplan, pins, grid and scan flops
floorplan-dcw_top:     ## top floorplan, pins and grid over the partition views
place-dcw_bank:        ## bank placement, scan chains and placed timing at SS
place-dcw_walker:      ## walker placement, scan chains and placed timing at SS
place-dcw_top:         ## top placement, scan chains and placed timing at SS
cts-dcw_bank:          ## bank clock tree, with setup and hold repair against it
cts-dcw_walker:        ## walker clock tree, with setup and hold repair against it
grt-dcw_bank:          ## bank global route and repair, no overflow
grt-dcw_walker:        ## walker global route and repair, no overflow
route-dcw_bank:        ## bank detailed route, repair on extracted wires, fill cells
route-dcw_walker:      ## walker detailed route, repair on extracted wires, fill cells
final-dcw_bank:        ## bank final database, DEF, netlist, extraction and GDS
final-dcw_walker:      ## walker final database, DEF, netlist, extraction and GDS
abstract-dcw_bank:     ## LEF and Liberty of the placed bank, for an early top
abstract-dcw_walker:   ## LEF and Liberty of the placed walker, for an early top
views-dcw_bank:        ## LEF and Liberty of the routed bank at SS, TT and FF
views-dcw_walker:      ## LEF and Liberty of the routed walker at SS, TT and FF

# Each top's floorplan reads its partitions' routed views.
$(foreach top,dcw_top dcw_top_$(GRADE),$(eval \
  $(BUILD)/$(top)/floorplan.stamp: | $(foreach part,$(call partitions_of,$(top)),$(BUILD)/$(part)/views.done)))

# ---------------------------------------------------------------- continuous integration
# The bank through placement, which fails at the placement gate on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
.PHONY: ci-place
ci-place: place-dcw_bank  ## bank through placement and its gate

# ---------------------------------------------------------------- pictures
# The placed layouts for the documents, at most 1600 pixels wide, and the
# routed levels at 800 pixels (the top at 1200), which keeps each file near
# 200 KB.
.PHONY: flow-images
flow-images: $(foreach level,$(FLOW_LEVELS),$(ROOT)/doc/images/$(level)_placed.png) \
             $(foreach level,$(FLOW_LEVELS),$(ROOT)/doc/images/$(level)_routed.png)  ## layouts for the documents

$(ROOT)/doc/images/%_placed.png: $(BUILD)/%/place.done
	mkdir -p $(dir $@)
	convert $(BUILD)/$*/place.png -resize '1600x1600>' $@

routed_width = $(if $(filter dcw_top,$(1)),1200,800)

$(ROOT)/doc/images/%_routed.png: $(BUILD)/%/final.done
	mkdir -p $(dir $@)
	convert $(BUILD)/$*/final/routed.png -resize '$(call routed_width,$*)x$(call routed_width,$*)>' -colors 64 $@

.PHONY: FORCE
FORCE:
