# ============================================================================
#  floorplan_setup.tcl   Barred cells for the floorplan's timing repair
# ============================================================================

# The floorplan step repairs timing before any later step bars cells, so the
# flow's list of barred cells is set here too.
set_dont_use $::env(DONT_USE_CELLS)
