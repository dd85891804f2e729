# ============================================================================
#  design_figures.tcl   Utilization, SLVT share and north pins of a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(FIGURES_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set stage  $::env(FIGURES_STAGE)
set faults {}
set rows   {}

proc fail {message} {
    lappend ::faults $message
}

proc figure {label value limit} {
    lappend ::rows [format "%-36s %12s   %s" $label $value $limit]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

source [file join [file dirname [info script]] .. flow_settings.tcl]

if {[llength [$block getInsts]] == 0} {
    fail "no instances in $::env(FIGURES_DEF)"
}

# ----------------------------------------------------------------------------
#  Cells
# ----------------------------------------------------------------------------

# Fill and decap cells are left out of the cell area. Taps are counted, since
# they take row space, but not as logic cells in the SLVT share.
set cell_area  0.0
set logic      0
set slvt       0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        continue
    }
    incr logic
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

# ----------------------------------------------------------------------------
#  Free core area
# ----------------------------------------------------------------------------

lassign [config_value CORE_AREA] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set sram_halo [config_value MACRO_ROWS_HALO_X]
set phy_halo  4.0

# The halos of neighbouring SRAMs overlap, so the area of the union of all
# macro boxes with their halos is taken, clipped to the core, on the grid of
# their edges.
set boxes {}
set xs [list $core_x0 $core_x1]
set ys [list $core_y0 $core_y1]
foreach inst $macros {
    set box  [$inst getBBox]
    set halo [expr {[[$inst getMaster] getName] eq "phy_dfi_dp" ? $phy_halo : $sram_halo}]
    set x0 [expr {max($core_x0, [um [$box xMin]] - $halo)}]
    set y0 [expr {max($core_y0, [um [$box yMin]] - $halo)}]
    set x1 [expr {min($core_x1, [um [$box xMax]] + $halo)}]
    set y1 [expr {min($core_y1, [um [$box yMax]] + $halo)}]
    lappend boxes [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left  [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set bottom [lindex $ys $j]
        set top    [lindex $ys [expr {$j + 1}]]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
                set blocked_area [expr {$blocked_area + ($right - $left) * ($top - $bottom)}]
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------

figure "stage" $stage ""
figure "standard cells with logic" $logic ""
figure "macros" [llength $macros] "20"
if {[llength $macros] != 20} {
    fail "[llength $macros] macros, 20 expected"
}
set die_area [expr {[um [[$block getDieArea] dx]] * [um [[$block getDieArea] dy]]}]
set die_limit [config_value FLOORPLAN_DIE_AREA_MAX]
figure "die area (um2)" [format "%.1f" $die_area] "at most $die_limit"
if {$die_limit eq "" || $die_area > $die_limit} {
    fail "die area [format %.1f $die_area] um2 is over $die_limit um2"
}
figure "standard cell area (um2)" [format "%.1f" $cell_area] ""
figure "core area (um2)" [format "%.1f" $core_area] ""
figure "macro area with halos (um2)" [format "%.1f" $blocked_area] ""

set free_area [expr {$core_area - $blocked_area}]
if {$free_area <= 0.0 || $cell_area <= 0.0} {
    fail "utilization can't be read: cell area $cell_area um2, free core area $free_area um2"
} else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    figure "core utilization (%)" [format "%.1f" $utilization] "no limit, reported"
    if {$utilization > 100.0} {
        fail "utilization [format %.1f $utilization]% can't be right"
    }
}

if {$logic == 0} {
    fail "no logic cells, so no SLVT share"
} else {
    set share [expr {100.0 * $slvt / $logic}]
    figure "SLVT cells" $slvt ""
    figure "SLVT share of cells (%)" [format "%.1f" $share] "at most 25"
    if {$share > 25.0} {
        fail "SLVT share [format %.1f $share]% is over 25%"
    }
}

# The placed pins are held by the floorplan check, so they are counted at
# the final stage alone.
if {$stage eq "final"} {
    set die_top [um [[$block getDieArea] yMax]]
    set wide 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^ch[01]_(wr_data|wr_ecc|wr_mask|rd_data|rd_ecc)\[} [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[um [$box yMax]] > $die_top - 1.0} {
                incr wide
                break
            }
        }
    }
    figure "wide north pins" $wide "1216"
    if {$wide != 1216} {
        fail "$wide wide pins on the north edge, 1216 expected"
    }
}

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts [format "%-36s %12s   %s" figure value limit]
foreach row $rows {
    puts $row
}
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults] > 0} {
    puts "design_figures: [llength $faults] figures failed on $::env(FIGURES_DEF)"
    exit 1
}
puts "design_figures: all figures within their limits on $::env(FIGURES_DEF)"
