# ============================================================================
#  eco_paths.tcl   Slack of the ECO's flag registers at one corner
# ============================================================================

foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
source $::env(PATHS_LAYER_RC)

# Functional mode on the sign-off parasitics of this corner alone
set ::env(SCAN_EN) 0
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set corner $::env(PATHS_CORNER)
set pins {}
foreach flag {event_write_busy event_issue_state event_merge_state} {
    lappend pins {*}[get_pins -quiet u_channel*.u_queue.$flag*/D]
}
if {[llength $pins] != 6} {
    error "expected the 6 flag registers' D pins, found [llength $pins]"
}
puts [format "%-6s %-48s %9s %9s  %s" corner register setup hold "start of the setup path"]
foreach pin $pins {
    set setup [find_timing_paths -to $pin -path_delay max]
    set hold  [find_timing_paths -to $pin -path_delay min]
    puts [format "%-6s %-48s %9.1f %9.1f  %s" $corner [get_full_name [get_property $pin instance]] \
        [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property [get_property $setup startpoint] instance]]]
}
