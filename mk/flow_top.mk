# ============================================================================
# flow_top.mk : clock tree, routing, final layout and GDS of the top
# ============================================================================
# The stages follow the top's placement and restart by content as the
# earlier ones do: each stamp holds the hashes of its inputs, of its own
# section of the top's config.mk and of the stamp before it.

TOP         := dcw_top
TOP_BUILD   := $(BUILD)/$(TOP)
TOP_RESULTS  = $(call orfs_results,$(TOP))
TOP_REPORTS  = $(call orfs_reports,$(TOP))
TOP_LOGS     = $(call orfs_logs,$(TOP))

# ---------------------------------------------------------------- partition views
# The top reads the partitions' routed views where they exist, and the
# abstracts of their placed databases before that, as its config.mk picks
# them. A change to either restarts the top from its floorplan, and so do
# the plan of the bank row and the top's layout constraints.
TOP_VIEW_FILES = $(foreach part,$(PARTITIONS),$(or $(wildcard $(call views,$(part))),$(call abstracts,$(part))))
TOP_PART_GDS   = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final/$(part).gds)

$(TOP_BUILD)/views.stamp: FORCE
	$(call write_stamp,$(TOP_VIEW_FILES) $(FLOW_SCRIPTS)/plan_top.tcl $(FLOW_SCRIPTS)/sdc_top.tcl,)

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/views.stamp

# ---------------------------------------------------------------- stage inputs
top_reports      = $(addprefix $(FLOW_SCRIPTS)/, stage_report.tcl report_top.tcl path_util.tcl)
top_cts_inputs   = $(TOP_BUILD)/place.stamp $(FLOW_SCRIPTS)/cts_top.tcl $(top_reports)
top_grt_inputs   = $(TOP_BUILD)/cts.stamp $(FLOW_SCRIPTS)/grt_prepare_top.tcl $(FLOW_SCRIPTS)/grt_top.tcl \
                   $(FLOW_SCRIPTS)/grt_report.tcl \
                   $(top_reports)
top_route_inputs = $(TOP_BUILD)/grt.stamp $(FLOW_SCRIPTS)/route_check.tcl $(ROOT)/tools/hooks/route_repair_top.tcl
top_final_inputs = $(TOP_BUILD)/route.stamp $(FLOW_SCRIPTS)/final_top.tcl $(FLOW_SCRIPTS)/final_summary.tcl \
                   $(top_reports)
top_gds_inputs   = $(TOP_BUILD)/final.stamp $(TOP_PART_GDS)

.PHONY: cts-dcw_top grt-dcw_top route-dcw_top final-dcw_top gds-dcw_top
cts-dcw_top:   $(TOP_BUILD)/cts.done    ## top clock tree against the partition latencies, then repair
grt-dcw_top:   $(TOP_BUILD)/grt.done    ## top global route and repair, no overflow
route-dcw_top: $(TOP_BUILD)/route.done  ## top detailed route, repair on extracted wires, fill cells
final-dcw_top: $(TOP_BUILD)/final.done  ## top final database, DEF, netlist and extraction
gds-dcw_top:   $(TOP_BUILD)/gds.done    ## top GDS with the partitions' GDS merged

# ---------------------------------------------------------------- clock tree
$(TOP_BUILD)/cts.stamp: FORCE | $(TOP_BUILD)/place.done
	$(call write_stamp,$(top_cts_inputs),$(call config_hash,$(TOP),clock tree))

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.stamp
	rm -f $(TOP_RESULTS)/[456]_* $(TOP_REPORTS)/[456]_*
	$(call orfs,$(TOP),do-cts) > $(TOP_BUILD)/4_cts.log 2>&1
	$(call save_stage,$(TOP),4_cts)
	cp $(TOP_REPORTS)/4_cts_summary.rpt $(TOP_BUILD)/cts_summary.rpt
	head -22 $(TOP_BUILD)/cts_summary.rpt
	touch $@

# ---------------------------------------------------------------- global route
# Global routing must leave no overflow, which the summary shows.
$(TOP_BUILD)/grt.stamp: FORCE | $(TOP_BUILD)/cts.done
	$(call write_stamp,$(top_grt_inputs),$(call config_hash,$(TOP),routing))

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.stamp
	rm -f $(TOP_RESULTS)/[56]_* $(TOP_REPORTS)/[56]_*
	$(call orfs,$(TOP),do-5_1_grt) > $(TOP_BUILD)/5_1_grt.log 2>&1
	$(call save_stage,$(TOP),5_1_grt)
	{ cat $(TOP_REPORTS)/5_1_grt_summary.rpt; echo; \
	  grep -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log; \
	  grep -E 'GRT-(0752|9010)' $(TOP_LOGS)/5_1_grt.log; } > $(TOP_BUILD)/grt_summary.rpt
	head -22 $(TOP_BUILD)/grt_summary.rpt
	grep -A12 'Final congestion report' $(TOP_BUILD)/grt_summary.rpt
	touch $@

# ---------------------------------------------------------------- detailed route
$(TOP_BUILD)/route.stamp: FORCE | $(TOP_BUILD)/grt.done
	$(call write_stamp,$(top_route_inputs),)

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.stamp
	rm -f $(TOP_RESULTS)/5_[23]_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	$(call orfs,$(TOP),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(TOP_BUILD)/5_route.log 2>&1
	$(call save_stage,$(TOP),5_route)
	cp $(TOP_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/route_drc.rpt
	grep -E 'FLW-0920|RCX-09(10|11|12|13)' $(TOP_LOGS)/5_2_route.log
	touch $@

# ---------------------------------------------------------------- final
# The final database, DEF, netlist and extraction, at the paths that the
# top's sign-off configuration names.
$(TOP_BUILD)/final.stamp: FORCE | $(TOP_BUILD)/route.done
	$(call write_stamp,$(top_final_inputs),$(call config_hash,$(TOP),finish))

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.stamp
	rm -rf $(TOP_RESULTS)/6_* $(TOP_BUILD)/final $(TOP_BUILD)/gds.done && mkdir -p $(TOP_BUILD)/final
	$(call orfs,$(TOP),do-finish) > $(TOP_BUILD)/6_final.log 2>&1
	for kind in odb def v sdc spef; do \
	  cp $(TOP_RESULTS)/6_final.$$kind $(TOP_BUILD)/final/$(TOP).$$kind || exit 1; \
	done
	cp $(TOP_REPORTS)/6_final_summary.rpt $(TOP_BUILD)/final/timing.rpt
	$(call layout_image,$(TOP),$(TOP_BUILD)/final/$(TOP).def,$(TOP_BUILD)/final/routed.png,0)
	head -24 $(TOP_BUILD)/final/timing.rpt
	touch $@

# The partitions' GDS go into the top's by the open viewer, with the SRAMs
# inside them left as the empty cells that their own GDS carries.
$(TOP_BUILD)/gds.stamp: FORCE | $(TOP_BUILD)/final.done
	$(call write_stamp,$(top_gds_inputs),)

$(TOP_BUILD)/gds.done: $(TOP_BUILD)/gds.stamp
	rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/$(TOP).gds
	$(call orfs,$(TOP),do-gds) > $(TOP_BUILD)/6_gds.log 2>&1
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/$(TOP).gds
	touch $@

# ---------------------------------------------------------------- picture
$(ROOT)/doc/images/dcw_top_routed.png: $(TOP_BUILD)/final.done
	mkdir -p $(dir $@)
	convert $(TOP_BUILD)/final/routed.png -resize '1200x1200>' -colors 64 $@
