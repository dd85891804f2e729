# ============================================================================
#  layer_rc.tcl   Wire values, with M8 and M9 for the grid
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# on the mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The tree is routed from M4 up, where a wire has about a third of the
# resistance that the platform assumes for clocks.
set_wire_rc -clock -layer M5
