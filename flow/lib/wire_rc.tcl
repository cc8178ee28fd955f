# ==============================================================================
# wire_rc.tcl : layer and wire parasitics for estimates
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 mohm/um, about the lower layers' figure. The
# trunk runs on M5 and M6 (19 and 12 mohm/um), so clock estimates take M5.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
