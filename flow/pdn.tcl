# ============================================================================
#  pdn.tcl   Power grid: rails, M5/M6 straps, M8/M9 mesh
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
#  Core grid
# ----------------------------------------------------------------------------

# M9 straps are the block's supply pins. M7 carries signals, so it appears
# only inside the M6 to M9 via stacks.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513

# M6 and M8 both run east-west, so an M8 strap over an M6 strap would join
# them by one M7 plate along the whole die. Each M8 strap lies in the gap
# between two M6 pairs instead, and every M6 strap is joined to each M9
# strap that crosses it by a via stack.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 9.200 -pitch 27.000 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 5.150 -pitch 13.500 -offset 4.000 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck allows M7 no wider than 640 nm across and wants 45 nm between V6
# cuts and 57 nm between V8 cuts. The stacks therefore take square cuts in
# six columns at an 80 nm pitch, not the wide power cuts that the via rules
# offer first, and the M8 to M9 arrays a 114 nm pitch.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.080 0.080} -max_columns 6 \
    -dont_use_vias {.*widePWR.*}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
#  SRAMs
# ----------------------------------------------------------------------------

# The register files have horizontal VDD/VSS strips on M4 across the whole
# macro, and each draws its current through them. The core M5 straps pass
# over them and drop V4 arrays, at a 2.7 um pitch so that three pairs cross
# every register file.
define_pdn_grid -name sram -macro -cells {fakeregfile_.*} -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
#  PHY macros
# ----------------------------------------------------------------------------

# The PHY supply pins are horizontal M4 strips, parallel to M6, and M5 over
# the macro is blocked except above them. Each strip gets an M6 strap of its
# own net right over it, joined by V4/V5 arrays along its length, and the
# M6 straps meet the M9 mesh through the same stacks as the core's.
set phy_names {}
set phy_strips {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeregfile_* [$master getName]]} {
        continue
    }
    lappend phy_names [$inst getName]
    set origin_y [lindex [$inst getOrigin] 1]
    foreach mterm [$master getMTerms] {
        set net [$mterm getSigType]
        if {$net ne "POWER" && $net ne "GROUND"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} {
                    continue
                }
                # R0 only, so the strip keeps its offset from the macro origin.
                lappend phy_strips [list [$mterm getName] \
                    [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box yMax] / double($dbu)}]]
            }
        }
    }
}
set phy_strips [lsort -unique $phy_strips]
if {[llength $phy_names] == 0 || [llength $phy_strips] == 0} {
    utl::error FLW 920 "no PHY macro supply strips found"
}

# The strap is the narrowest width the layer's via rules allow that still
# covers the strip (0.416 um over a 0.408 um strip). A macro grid takes the
# offset as the strap's centre line, so the offset is the strip's centre.
define_pdn_grid -name phy -macro -instances $phy_names -voltage_domains CORE -halo 0
set strap_width 0.416
foreach strip $phy_strips {
    lassign $strip net y0 y1
    if {$y1 - $y0 > $strap_width} {
        utl::error FLW 921 "PHY strip $net at $y0 is wider than $strap_width um"
    }
    set offset [expr {($y0 + $y1) / 2.0}]
    add_pdn_stripe -grid phy -layer M6 -width $strap_width -offset $offset \
        -pitch [expr {4.0 * $strap_width}] -number_of_straps 1 -nets $net
}
add_pdn_connect -grid phy -layers {M4 M6}
add_pdn_connect -grid phy -layers {M6 M9} -cut_pitch {0.080 0.080} -max_columns 6 \
    -dont_use_vias {.*widePWR.*}
