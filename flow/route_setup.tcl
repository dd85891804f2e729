# ============================================================================
#  route_setup.tcl   Pin access of the register files
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A register-file pin is a 24 nm square on M4 at the macro's edge, with the
# M4 supply strips 48 nm and the M4 obstruction 100 nm inside. A via that the
# router drops on or just behind the pin puts M4 enclosure against both, so
# M5 is closed over the first 120 nm of the pin edge and the pins are left
# on M4, outwards. The grid is built by then, so its M5 straps stay whole.
set strip [expr {round(0.120 * $dbu)}]
set m5    [[ord::get_db_tech] findLayer M5]
set count 0
foreach inst [$block getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [$box xMin]
        set x1 [expr {[$box xMin] + $strip}]
    } else {
        set x0 [expr {[$box xMax] - $strip}]
        set x1 [$box xMax]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    incr count
}
utl::info FLW 986 "M5 closed over the pin edge of $count register files"

# The flow's setup and hold repair on global routes runs between this hook
# and the next, so the hold cells are counted here and after it.
source $::env(WDP_ROOT)/flow/hold_cells.tcl
set ::hold_cells_before_repair [hold_cell_names]
