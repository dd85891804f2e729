# ============================================================================
#  extracted_layout.tcl   Final layout in the functional mode, extracted
# ============================================================================

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
source $::env(PATHS_LAYER_RC)

# Budgets count from the built tree, so the SDC is read with the wires. A
# globally routed database has no SPEF and is timed on its global routes.
proc load_wires {} {
    if {$::env(PATHS_SPEF) eq ""} {
        estimate_parasitics -global_routing
    } else {
        read_spef $::env(PATHS_SPEF)
    }
}
set ::env(SCAN_EN) 0
load_wires
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
load_wires
