# ============================================================================
# config.mk : layout settings of the top level at the 1.1 GHz speed grade
# ============================================================================
# The 1.0 GHz level's settings, with the grade's constraints (named after
# the nickname), the 1.0 GHz outline and the changes that the grade's
# plan gives, each with its reason.
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM              = asap7
export DESIGN_NAME           = dcw_top
export DESIGN_NICKNAME       = dcw_top_f1100
export LAYOUT_SDC            = $(DESIGN_DIR)/../scripts/sdc_top.tcl
export SDC_FILE              = $(LAYOUT_SDC)

# ---------------------------------------------------------------- libraries
# The partitions come in as macros. Their routed views are used once they
# exist, and the abstracts of their placed databases before that.
PARTITION_BUILD = $(abspath $(DESIGN_DIR)/../../build)
# The grade's partitions stand in folders named with the grade's suffix,
# and their views carry the module's name.
routed_view     = $(wildcard $(PARTITION_BUILD)/$(1)_f1100/views/$(1)$(2))
partition_view  = $(or $(call routed_view,$(1),$(2)),$(PARTITION_BUILD)/$(1)_f1100/$(1)$(3))

BANK_LEF        = $(call partition_view,dcw_bank,.lef,.lef)
BANK_SLOW_LIB   = $(call partition_view,dcw_bank,_SS.lib,_slow.lib)
BANK_TYP_LIB    = $(call partition_view,dcw_bank,_TT.lib,_typ.lib)
BANK_FAST_LIB   = $(call partition_view,dcw_bank,_FF.lib,_fast.lib)
WALKER_LEF      = $(call partition_view,dcw_walker,.lef,.lef)
WALKER_SLOW_LIB = $(call partition_view,dcw_walker,_SS.lib,_slow.lib)
WALKER_TYP_LIB  = $(call partition_view,dcw_walker,_TT.lib,_typ.lib)
WALKER_FAST_LIB = $(call partition_view,dcw_walker,_FF.lib,_fast.lib)

export ASAP7_USE_VT          = RVT LVT SLVT
export CORNER                = WC
export ADDITIONAL_LEFS       = $(BANK_LEF) $(WALKER_LEF)
export ADDITIONAL_LIBS       = $(BANK_SLOW_LIB) $(WALKER_SLOW_LIB)
# Setup is repaired and reported at SS. The fast corner is loaded for the
# hold repair of the clock tree stage.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB) $(WALKER_SLOW_LIB)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB) $(WALKER_FAST_LIB)
export TYP_LIB_FILES         = $(TC_NLDM_LIB_FILES) $(BANK_TYP_LIB) $(WALKER_TYP_LIB)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/layer_rc_top.tcl

# ---------------------------------------------------------------- floorplan
# The outline follows from the bank row and the band under it, at 2:1.
# Figures in um, the bank from its LEF with four fill-buffer entries.
#
#   bank                B = 101.295 square
#   bank step           S = B + 12 rounded down to the 0.432 grid = 113.184,
#                       which leaves channels of S - B = 11.889
#   bank row            3 S + B = 440.847
#   band                walker 67.005 tall at y = 10.80, on the south edge
#                       under bank 1, and 60 above it for about 2,000
#                       horizontal wires at half the M2, M4 and M6 tracks,
#                       so the bank row starts at y = 137.81 or above
#   height              bank row on the 2.16 grid at y = 138.24, plus B, plus
#                       2.385 to the core edge, plus the 1.08 core margin,
#                       = 243.00 (892 rows)
#   width               twice the height = 486.00
#   row ends            (486.00 - 2.16 - 440.847) / 2 = 21.50 each, for the
#                       MMU pins on the west, the register and scan pins on
#                       the east, and the logic beside banks 0 and 3
export DIE_AREA              = 0 0 486.0 243.0
export CORE_AREA             = 1.08 1.08 484.92 241.92
export FOOTPRINT_TCL         = $(DESIGN_DIR)/../scripts/pins_dcw_top.tcl
export MACRO_PLACEMENT_TCL   = $(DESIGN_DIR)/../scripts/floorplan_dcw_top.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export PDN_TCL               = $(DESIGN_DIR)/../scripts/pdn_top.tcl
export FASTROUTE_TCL         = $(DESIGN_DIR)/../scripts/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/../scripts/scan_swap.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.45
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
# The grade plans the L2 wires across the bank row before the repair.
export POST_RESIZE_TCL       = $(DESIGN_DIR)/../scripts/bus_plan_top.tcl
# Legalisation put three fill data registers into the channel beside bank 3
# on the layout with the walker of run record dcw_walker_f1100 root-1; cells
# other than repeaters are moved out of the channels before it.
export PRE_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/../scripts/channel_clear_top.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_report.tcl

# ---------------------------------------------------------------- clock tree
# The tree builder spends skew on data paths unless bounded, and the flops
# at the ports must stay within 50 ps of the mean arrival.
# At the grade the tree is built of SLVT buffers. Every port budget counts
# from a register's late arrival against another's early one, so 5% of the
# RVT tree's 420 ps came off each port path twice over. The list goes in
# CTS_ARGS, which takes the place of the flow's own tree settings.
export CTS_ARGS              = -max_skew 40 \
                               -buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(DESIGN_DIR)/../scripts/cts_top.tcl
export CTS_SKEW_TCL          = $(DESIGN_DIR)/../scripts/cts_skew_top.tcl
export HOLD_SLACK_MARGIN     = 15

# ---------------------------------------------------------------- routing
export PRE_GLOBAL_ROUTE_TCL  = $(DESIGN_DIR)/../scripts/grt_prepare_top.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/grt_top.tcl
export ROUTE_SETUP_FLOOR     = -30
export PRE_DETAIL_ROUTE_TCL  = $(DESIGN_DIR)/../scripts/route_check.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/route_repair_top.tcl
export ROUTE_SETUP_MARGIN    = 20
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
export FILL_CELLS            = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ---------------------------------------------------------------- finish
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/final_top.tcl
# The SRAMs inside the partitions have no layout of their own.
export ADDITIONAL_GDS        = $(PARTITION_BUILD)/dcw_bank_f1100/final/dcw_bank_f1100.gds \
                               $(PARTITION_BUILD)/dcw_walker_f1100/final/dcw_walker_f1100.gds
export GDS_ALLOW_EMPTY       = fakeram.*
