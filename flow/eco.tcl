# ============================================================================
#  eco.tcl   Hold repair of the routed layout on extracted wires
# ============================================================================

# The flow sources this file after routing, with the routed design loaded,
# and the final report then reads the database written here.
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)

# ----------------------------------------------------------------------------
#  Extracted wires
# ----------------------------------------------------------------------------

# The SPEF is read into each corner on its own, because parasitics that
# reach the fast corner only through the slow one leave its hold about 6 ps
# off sign-off's.
proc annotate_corners {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    write_spef $::env(RESULTS_DIR)/6_eco.spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_eco.spef
    }
}

# The SDC is read again on the extracted layout, so that the port budgets
# count from the same mean clock arrival as at sign-off.
define_process_corner -ext_model_index 0 X
annotate_corners
set ::clock_tree_built 1
read_sdc $::env(WDP_FUNC_SDC)
annotate_corners
report_worst_slack -min -digits 1 > $::env(REPORTS_DIR)/6_eco.rpt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt
report_checks -path_delay min -group_path_count 10 >> $::env(REPORTS_DIR)/6_eco.rpt

# ----------------------------------------------------------------------------
#  Hold repair
# ----------------------------------------------------------------------------

# Only hold is repaired here. The earlier stages leave setup met, and a setup
# repair on a routed layout moves more cells than a patch should.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
#  Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

annotate_corners
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt

write_db $::env(RESULTS_DIR)/6_1_fill.odb
