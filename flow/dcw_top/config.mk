# ============================================================================
# config.mk : layout settings of the top level
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM              = asap7
export DESIGN_NAME           = dcw_top
export DESIGN_NICKNAME       = dcw_top
export SDC_FILE              = $(DESIGN_DIR)/../scripts/flow.sdc

# ---------------------------------------------------------------- libraries
export ASAP7_USE_VT          = RVT LVT SLVT
export CORNER                = WC
# The partitions come in as macros, with views written from their placed
# databases.
export ADDITIONAL_LEFS       = $(DESIGN_DIR)/../../build/dcw_bank/dcw_bank.lef \
                               $(DESIGN_DIR)/../../build/dcw_walker/dcw_walker.lef
export ADDITIONAL_LIBS       = $(DESIGN_DIR)/../../build/dcw_bank/dcw_bank_slow.lib \
                               $(DESIGN_DIR)/../../build/dcw_walker/dcw_walker_slow.lib
# Setup is repaired and reported at SS. The fast corner is loaded for the
# hold repair of the clock tree stage.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) \
                               $(DESIGN_DIR)/../../build/dcw_bank/dcw_bank_fast.lib \
                               $(DESIGN_DIR)/../../build/dcw_walker/dcw_walker_fast.lib
export TYP_LIB_FILES         = $(TC_NLDM_LIB_FILES) \
                               $(DESIGN_DIR)/../../build/dcw_bank/dcw_bank_typ.lib \
                               $(DESIGN_DIR)/../../build/dcw_walker/dcw_walker_typ.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/layer_rc_top.tcl

# ---------------------------------------------------------------- floorplan
export DIE_AREA              = 0 0 520 260
export CORE_AREA             = 1.08 1.08 518.92 258.92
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
export POST_RESIZE_TCL       = $(DESIGN_DIR)/../scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../scripts/place_report.tcl
