# ============================================================================
# flow_top.mk : clock tree, routing, final layout and GDS of the top
# ============================================================================
# The stages follow the top's placement and restart by content as the
# earlier ones do: each stamp holds the hashes of its inputs, of its own
# section of the top's config.mk and of the stamp before it. The rules are
# written once for a top level, $(1), and made for the base top and for the
# speed grade's top, each with its own partitions.

TOP        := dcw_top
TOP_LEVELS := $(TOP) $(TOP)_$(GRADE)

# ---------------------------------------------------------------- partition views
# A top reads its partitions' routed views where they exist, and the
# abstracts of their placed databases before that, as its config.mk picks
# them. A change to either restarts the top from its floorplan, and so do
# the plan of the bank row and the top's layout constraints.
top_view_files = $(foreach part,$(call partitions_of,$(1)),$(or $(wildcard $(call views,$(part))),$(call abstracts,$(part))))
top_part_gds   = $(foreach part,$(call partitions_of,$(1)),$(BUILD)/$(part)/final/$(part).gds)

# ---------------------------------------------------------------- stage inputs
top_reports      = $(addprefix $(FLOW_SCRIPTS)/, stage_report.tcl report_top.tcl path_util.tcl)
top_cts_inputs   = $(BUILD)/$(1)/place.stamp $(FLOW_SCRIPTS)/cts_top.tcl $(top_reports) \
                   $(if $(filter %_$(GRADE),$(1)),$(FLOW_SCRIPTS)/cts_skew_top.tcl)
top_grt_inputs   = $(BUILD)/$(1)/cts.stamp $(FLOW_SCRIPTS)/grt_prepare_top.tcl $(FLOW_SCRIPTS)/grt_top.tcl \
                   $(FLOW_SCRIPTS)/grt_report.tcl \
                   $(top_reports)
top_route_inputs = $(BUILD)/$(1)/grt.stamp $(FLOW_SCRIPTS)/route_check.tcl $(ROOT)/tools/hooks/route_repair_top.tcl
top_final_inputs = $(BUILD)/$(1)/route.stamp $(FLOW_SCRIPTS)/final_top.tcl $(FLOW_SCRIPTS)/final_summary.tcl \
                   $(top_reports)
top_gds_inputs   = $(BUILD)/$(1)/final.stamp $(call top_part_gds,$(1))

define top_rules

$(BUILD)/$(1)/views.stamp: FORCE
	$$(call write_stamp,$$(call top_view_files,$(1)) $(FLOW_SCRIPTS)/plan_top.tcl $(FLOW_SCRIPTS)/sdc_top.tcl,)

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/views.stamp

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1)
cts-$(1):   $(BUILD)/$(1)/cts.done
grt-$(1):   $(BUILD)/$(1)/grt.done
route-$(1): $(BUILD)/$(1)/route.done
final-$(1): $(BUILD)/$(1)/final.done
gds-$(1):   $(BUILD)/$(1)/gds.done

# ---------------------------------------------------------------- clock tree
$(BUILD)/$(1)/cts.stamp: FORCE | $(BUILD)/$(1)/place.done
	$$(call write_stamp,$$(call top_cts_inputs,$(1)),$$(call config_hash,$(1),clock tree))

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/cts.stamp
	rm -f $(call orfs_results,$(1))/[456]_* $(call orfs_reports,$(1))/[456]_*
	$$(call orfs,$(1),do-cts) > $(BUILD)/$(1)/4_cts.log 2>&1
	$$(call save_stage,$(1),4_cts)
	cp $(call orfs_reports,$(1))/4_cts_summary.rpt $(BUILD)/$(1)/cts_summary.rpt
	head -22 $(BUILD)/$(1)/cts_summary.rpt
	touch $$@

# ---------------------------------------------------------------- global route
# Global routing must leave no overflow, which the summary shows.
$(BUILD)/$(1)/grt.stamp: FORCE | $(BUILD)/$(1)/cts.done
	$$(call write_stamp,$$(call top_grt_inputs,$(1)),$$(call config_hash,$(1),routing))

$(BUILD)/$(1)/grt.done: $(BUILD)/$(1)/grt.stamp
	rm -f $(call orfs_results,$(1))/[56]_* $(call orfs_reports,$(1))/[56]_*
	$$(call orfs,$(1),do-5_1_grt) > $(BUILD)/$(1)/5_1_grt.log 2>&1
	$$(call save_stage,$(1),5_1_grt)
	{ cat $(call orfs_reports,$(1))/5_1_grt_summary.rpt; echo; \
	  grep -A12 'Final congestion report' $(call orfs_logs,$(1))/5_1_grt.log; \
	  grep -E 'GRT-(0752|9010)' $(call orfs_logs,$(1))/5_1_grt.log; } > $(BUILD)/$(1)/grt_summary.rpt
	head -22 $(BUILD)/$(1)/grt_summary.rpt
	grep -A12 'Final congestion report' $(BUILD)/$(1)/grt_summary.rpt
	touch $$@

# ---------------------------------------------------------------- detailed route
$(BUILD)/$(1)/route.stamp: FORCE | $(BUILD)/$(1)/grt.done
	$$(call write_stamp,$$(call top_route_inputs,$(1)),)

$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/route.stamp
	rm -f $(call orfs_results,$(1))/5_[23]_* $(call orfs_results,$(1))/5_route* $(call orfs_results,$(1))/6_*
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(BUILD)/$(1)/5_route.log 2>&1
	$$(call save_stage,$(1),5_route)
	cp $(call orfs_reports,$(1))/5_route_drc.rpt $(BUILD)/$(1)/route_drc.rpt
	grep -E 'FLW-0920|RCX-09(10|11|12|13)' $(call orfs_logs,$(1))/5_2_route.log
	touch $$@

# ---------------------------------------------------------------- final
# The final database, DEF, netlist and extraction, at the paths that the
# top's sign-off configuration names.
$(BUILD)/$(1)/final.stamp: FORCE | $(BUILD)/$(1)/route.done
	$$(call write_stamp,$$(call top_final_inputs,$(1)),$$(call config_hash,$(1),finish))

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/final.stamp
	rm -rf $(call orfs_results,$(1))/6_* $(BUILD)/$(1)/final $(BUILD)/$(1)/gds.done && mkdir -p $(BUILD)/$(1)/final
	$$(call orfs,$(1),do-finish) > $(BUILD)/$(1)/6_final.log 2>&1
	for kind in odb def v sdc spef; do \
	  cp $(call orfs_results,$(1))/6_final.$$$$kind $(BUILD)/$(1)/final/$(1).$$$$kind || exit 1; \
	done
	cp $(call orfs_reports,$(1))/6_final_summary.rpt $(BUILD)/$(1)/final/timing.rpt
	$$(call layout_image,$(1),$(BUILD)/$(1)/final/$(1).def,$(BUILD)/$(1)/final/routed.png,0)
	head -24 $(BUILD)/$(1)/final/timing.rpt
	touch $$@

# The partitions' GDS go into the top's by the open viewer, with the SRAMs
# inside them left as the empty cells that their own GDS carries.
$(BUILD)/$(1)/gds.stamp: FORCE | $(BUILD)/$(1)/final.done
	$$(call write_stamp,$$(call top_gds_inputs,$(1)),)

$(BUILD)/$(1)/gds.done: $(BUILD)/$(1)/gds.stamp
	rm -f $(call orfs_results,$(1))/6_1_merged.gds $(call orfs_results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	$$(call orfs,$(1),do-gds) > $(BUILD)/$(1)/6_gds.log 2>&1
	cp $(call orfs_results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	touch $$@

endef

$(foreach top,$(TOP_LEVELS),$(eval $(call top_rules,$(top))))

cts-dcw_top:          ## top clock tree against the partition latencies, then repair
grt-dcw_top:          ## top global route and repair, no overflow
route-dcw_top:        ## top detailed route, repair on extracted wires, fill cells
final-dcw_top:        ## top final database, DEF, netlist and extraction
gds-dcw_top:          ## top GDS with the partitions' GDS merged
cts-dcw_top_f1100:    ## the 1.1 GHz grade's top clock tree, then repair
grt-dcw_top_f1100:    ## the 1.1 GHz grade's top global route and repair
route-dcw_top_f1100:  ## the 1.1 GHz grade's top detailed route and repair
final-dcw_top_f1100:  ## the 1.1 GHz grade's top final database and extraction
gds-dcw_top_f1100:    ## the 1.1 GHz grade's top GDS with its partitions merged

# ---------------------------------------------------------------- picture
$(ROOT)/doc/images/dcw_top_routed.png: $(BUILD)/$(TOP)/final.done
	mkdir -p $(dir $@)
	convert $(BUILD)/$(TOP)/final/routed.png -resize '1200x1200>' -colors 64 $@
