# ============================================================================
#  route_finish.tcl   Power recovery on global routes
# ============================================================================

source $::env(WDP_ROOT)/flow/hold_cells.tcl
set ::hold_repairs {}
hold_cells_added "global route: setup and hold repair" func $::hold_cells_before_repair

# Cells on paths with slack beyond the setup margin are made smaller or
# given a slower threshold voltage, which saves area and leakage. The
# flow's own recovery step reports power without naming a corner and stops
# where two are loaded, so it is left off and run here.
global_route -start_incremental
repair_timing -recover_power $::env(WDP_RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_hold_cells 5
