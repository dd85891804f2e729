# ============================================================================
#  place_setup.tcl   Nets that placement repair must leave alone
# ============================================================================

set south_nets [get_nets -of_objects [get_ports {phy0_* phy1_*}]]
if {[llength $south_nets] != 580} {
    utl::error FLW 950 "expected 580 PHY-side nets, found [llength $south_nets]"
}
set_dont_touch $south_nets
