# ============================================================================
# config.mk : layout settings of the bank partition at the 1.1 GHz speed grade
# ============================================================================
# The 1.0 GHz level's settings, with the grade's constraints (named after
# the nickname), the 1.0 GHz outline and the changes that the grade's
# plan gives, each with its reason.
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM              = asap7
export DESIGN_NAME           = dcw_bank
export DESIGN_NICKNAME       = dcw_bank_f1100
export LAYOUT_SDC            = $(DESIGN_DIR)/../scripts/flow.sdc
export SDC_FILE              = $(LAYOUT_SDC)

# ---------------------------------------------------------------- libraries
export ASAP7_USE_VT          = RVT LVT SLVT
export CORNER                = WC
export ADDITIONAL_LEFS       = $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                               $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS       = $(LIB_DIR)/fakeram_32x46.lib \
                               $(LIB_DIR)/fakeram_256x128.lib
# Setup is repaired and reported at SS. The fast corner is loaded for the
# hold repair of the clock tree stage.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES         = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- floorplan
# The 1.0 GHz bank's outline and core, so that the top's floorplan does not
# change: the die of 101.295 um that 52% gave there, and its rows.
export DIE_AREA              = 0 0 101.295 101.295
export CORE_AREA             = 1.08 1.08 100.215 100.215
export PRE_FLOORPLAN_TCL     = $(DESIGN_DIR)/../scripts/eco_keep.tcl
export FOOTPRINT_TCL         = $(DESIGN_DIR)/../scripts/pins_dcw_bank.tcl
export MACRO_PLACEMENT_TCL   = $(DESIGN_DIR)/../scripts/floorplan_dcw_bank.tcl
# Rows stop 2.16 um short of the SRAM edges, which leaves room for the wires
# into their M4 pins.
export MACRO_ROWS_HALO_X     = 2.16
export MACRO_ROWS_HALO_Y     = 1.08
export PDN_TCL               = $(DESIGN_DIR)/../scripts/pdn_partition.tcl
# Straps at 4.32 um in place of 5.4 for the grade's 10% more power, which at
# the 1.0 GHz pitch would drop about 1.55% (specification, speed grade).
export PDN_STRAP_PITCH       = 4.32
export FASTROUTE_TCL         = $(DESIGN_DIR)/../scripts/routing_layers.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
export POST_FLOORPLAN_TCL    = $(DESIGN_DIR)/../scripts/scan_swap.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
export POST_RESIZE_TCL       = $(DESIGN_DIR)/../scripts/place_repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(DESIGN_DIR)/../scripts/eco_room.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_report.tcl

# ---------------------------------------------------------------- clock tree
export PRE_CTS_TCL           = $(DESIGN_DIR)/../scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(DESIGN_DIR)/../scripts/cts_repair.tcl
# The tree is built of SLVT buffers. Every enable of the root gate counts
# from the flops' mean clock arrival, so the tree's insertion delay below the
# gate comes straight off its budget (about 260 ps of RVT against 180).
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export GATE_SLACK_MARGIN     = 20
# Hold keeps 10 ps in hand, since sign-off times each corner alone on its
# own extraction.
export HOLD_SLACK_MARGIN     = 10

# ---------------------------------------------------------------- routing
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/grt_report.tcl
# Detailed routing starts only within 20 ps of setup at global route.
export ROUTE_SETUP_FLOOR     = -20
export PRE_DETAIL_ROUTE_TCL  = $(DESIGN_DIR)/../scripts/route_check.tcl
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/route_repair.tcl
export ROUTE_HOLD_MARGIN     = $(HOLD_SLACK_MARGIN)
# Sign-off's extraction read the grade's first routed bank 2.6 ps worse than
# the route repair's, which left one lookup path 0.6 ps short, so the
# repair keeps 10 ps of setup in hand.
export ROUTE_SETUP_MARGIN    = 10
# Decap cells carry M1 shapes that can break spacing to the routed wires,
# so the rows are filled with plain fillers.
export FILL_CELLS            = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ---------------------------------------------------------------- finish
# The 4.32 um strap pitch puts a strap pair just inside the left edge of two
# tag SRAMs, whose grid vias there stood 38 nm from the signal pins (22
# M4.S.2 markers in the top's sign-off). Those vias are taken out before the
# final files are written.
export PRE_FINAL_REPORT_TCL  = $(DESIGN_DIR)/../scripts/macro_via_clear.tcl
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/final_summary.tcl
