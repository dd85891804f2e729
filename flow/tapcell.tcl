# ============================================================================
#  tapcell.tcl   PHY keep-out, row cutting, taps and end caps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  PHY keep-out
# ----------------------------------------------------------------------------

# The PHY macros take a 4 um halo, wider than the 2 um that the register
# files need, so rows are cut back around them first and the taps and end
# caps then land outside the halo.
set phy_halo [expr {round(4.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "phy_dfi_dp"} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $phy_halo}] [expr {[$box yMin] - $phy_halo}] \
                               [expr {[$box xMax] + $phy_halo}] [expr {[$box yMax] + $phy_halo}]]
    }
}
if {[llength $keepouts] != 2} {
    utl::error FLW 970 "expected two PHY macros, found [llength $keepouts]"
}

foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site   [$row getSite]
        set width  [$site getWidth]
        set name   [$row getName]
        set orient [$row getOrient]
        set row_y  [$box yMin]
        set left_sites  [expr {($x0 - [$box xMin]) / $width}]
        set right_start [expr {int(ceil(double($x1) / $width)) * $width}]
        set right_sites [expr {([$box xMax] - $right_start) / $width}]
        set row_x [$box xMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
                $left_sites $width
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL \
                $right_sites $width
        }
    }
}

# ----------------------------------------------------------------------------
#  Taps and end caps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
