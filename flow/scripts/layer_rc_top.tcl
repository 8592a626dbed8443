# ============================================================================
# layer_rc_top.tcl : wire values of the top, M8 and M9 included
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# on a grid that uses them. The resistances are the extraction rules' own,
# and the capacitance is that of M7, since no signal is routed above it.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
