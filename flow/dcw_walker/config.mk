# ============================================================================
# config.mk : layout settings of the walker partition
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM              = asap7
export DESIGN_NAME           = dcw_walker
export DESIGN_NICKNAME       = dcw_walker
export LAYOUT_SDC            = $(DESIGN_DIR)/../scripts/flow.sdc
export SDC_FILE              = $(LAYOUT_SDC)

# ---------------------------------------------------------------- libraries
export ASAP7_USE_VT          = RVT LVT SLVT
export CORNER                = WC
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS       = $(LIB_DIR)/fakeram7_128x64.lib
# Setup is repaired and reported at SS. The fast corner is loaded for the
# hold repair of the clock tree stage.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES         = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- floorplan
# The outline is the one fixed at RTL freeze, 54% of the first netlist's
# cells, so that the gating of synthesis can change without moving it. The
# core ends five rows below the north edge's 1.08 um margin, which keeps the
# netlist of the register port change (2,221 um2 of cells) at 54%.
export DIE_AREA              = 0 0 67.005 67.005
export CORE_AREA             = 1.08 1.08 65.88 64.53
export FOOTPRINT_TCL         = $(DESIGN_DIR)/../scripts/pins_dcw_walker.tcl
export MACRO_PLACEMENT_TCL   = $(DESIGN_DIR)/../scripts/floorplan_dcw_walker.tcl
# Rows stop 2.16 um short of the SRAM edges, which leaves room for the wires
# into their M4 pins.
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08
export PDN_TCL               = $(DESIGN_DIR)/../scripts/pdn_partition.tcl
export FASTROUTE_TCL         = $(DESIGN_DIR)/../scripts/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/../scripts/scan_swap.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
export POST_RESIZE_TCL       = $(DESIGN_DIR)/../scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_report.tcl

# ---------------------------------------------------------------- clock tree
export PRE_CTS_TCL           = $(DESIGN_DIR)/../scripts/cts_prepare_walker.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(DESIGN_DIR)/../scripts/cts_repair_walker.tcl
# The tree is built of SLVT buffers. Every enable of the root gate counts
# from the flops' mean clock arrival, so the tree's insertion delay below the
# gate comes straight off its budget (about 260 ps of RVT against 180). Strong
# buffers and a slew aim of 50 ps at the registers give fewer levels.
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets -max_slew 50 \
                               -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
                               -sink_clustering_buffer BUFx16f_ASAP7_75t_SL
# Every buffer below the second level is moved up to the first level's nets,
# so that each register is at most two buffers below the root gate whatever
# tree the builder gives (run record regport-1).
export CTS_ROOT_BRANCHES     = collapse
export GATE_SLACK_MARGIN     = 20
# Hold keeps 10 ps in hand, since sign-off times each corner alone on its
# own extraction.
export HOLD_SLACK_MARGIN     = 10

# ---------------------------------------------------------------- routing
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/../scripts/grt_prepare_walker.tcl
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/grt_report.tcl
# Detailed routing starts only within 20 ps of setup at global route.
export ROUTE_SETUP_FLOOR     = -20
export PRE_DETAIL_ROUTE_TCL  = $(DESIGN_DIR)/../scripts/route_check.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/route_repair.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
# Decap cells carry M1 shapes that can break spacing to the routed wires,
# so the rows are filled with plain fillers.
export FILL_CELLS            = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ---------------------------------------------------------------- finish
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/final_summary.tcl
