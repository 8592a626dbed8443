# ============================================================================
# flow.sdc : layout constraints, functional mode with scan_en free
# ============================================================================

# The level's own constraints, named after its nickname: the module's name
# at 1.0 GHz, and with the grade's suffix at 1.1 GHz.
source [file normalize $::env(DESIGN_DIR)/../../constraints/$::env(DESIGN_NICKNAME).func.sdc]

# Layout leaves scan_en free, so that the shift paths through SI and the clock
# gates' test enables are timed and buffered along with the functional ones.
unset_case_analysis [get_ports scan_en]

# scan_en is static for many cycles around every shift and capture, so its
# own paths get ten core cycles here. Sign-off holds it constant in each mode.
set_multicycle_path 10 -setup -from [get_ports scan_en]
set_multicycle_path 9 -hold -from [get_ports scan_en]
