# ============================================================================
# config.mk : layout settings of the walker partition
# ============================================================================

# ---------------------------------------------------------------- design
export PLATFORM              = asap7
export DESIGN_NAME           = dcw_walker
export DESIGN_NICKNAME       = dcw_walker
export SDC_FILE              = $(DESIGN_DIR)/../scripts/flow.sdc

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
export CORE_UTILIZATION      = 54
export CORE_ASPECT_RATIO     = 1.0
export CORE_MARGIN           = 1.08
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
