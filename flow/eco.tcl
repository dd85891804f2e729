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
#  Macro clock taps
# ----------------------------------------------------------------------------

# The tree stage hangs each macro early on global routes. Here, on extracted
# wires and without derates as the clock report reads them, each macro clock
# is brought onto the middle of its window: the PHY's internal clock on the
# mean register arrival, and the register files SRAM_CLOCK_ADVANCE ahead.
# Delay buffers go in behind the macro buffer while the macro is more than
# ECO_DELAY_STEP early, and then the buffer and the last delay buffer take
# the sizes that land nearest the aim. The cells stand side by side, so the timer judges each try at
# once. Rounds end with routing and extraction.
source $::env(WDP_ROOT)/flow/clock_taps.tcl
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::tap_sizes {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    foreach flavour {R L} {
        lappend ::tap_sizes [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    }
}

proc macro_offset {inst pin lead mean} {
    return [expr {[pin_arrival "[$inst getName]/$pin"] - ($mean - $lead)}]
}

proc macro_offsets {block} {
    set mean [mean_register_arrival $block]
    set offsets {}
    foreach entry [macro_clock_buffers $block] {
        lassign $entry buffer inst pin lead last
        lappend offsets [list {*}$entry [macro_offset $inst $pin $lead $mean]]
    }
    return [list $mean $offsets]
}

proc write_macro_offsets {stream label mean offsets} {
    puts $stream [format "%s: mean register arrival at SS %.1f ps" $label $mean]
    foreach entry $offsets {
        lassign $entry buffer inst pin lead last offset
        set chain [expr {$last eq $buffer ? 0 : [lindex [split [$last getName] _] end] + 1}]
        puts $stream [format "  %-52s lead %4.0f  off its aim %+6.1f ps  %s, %d delay cells" \
            "[$inst getName]/$pin" $lead $offset [[$buffer getMaster] getName] $chain]
    }
}

proc best_size {cell inst pin lead mean} {
    set best [$cell getMaster]
    set best_offset [macro_offset $inst $pin $lead $mean]
    foreach master $::tap_sizes {
        $cell swapMaster $master
        set offset [macro_offset $inst $pin $lead $mean]
        if {abs($offset) < abs($best_offset)} {
            set best $master
            set best_offset $offset
        }
    }
    $cell swapMaster $best
    return $best_offset
}

proc tune_macro {block entry mean tolerance} {
    lassign $entry buffer inst pin lead last offset
    set cells [list $buffer]
    if {$last ne $buffer} {
        lappend cells $last
    }
    foreach cell $cells {
        unset_dont_touch [get_cells [$cell getName]]
    }
    set offset [macro_offset $inst $pin $lead $mean]
    set added [expr {$last eq $buffer ? 0 : [lindex [split [$last getName] _] end] + 1}]
    while {$offset < -max($tolerance, $::env(ECO_DELAY_STEP)) && $added < 8} {
        set name "[$buffer getName]_delay_$added"
        set cell [odb::dbInst_create $block $::delay_master $name]
        set net  [odb::dbNet_create $block [string map {buffer_ ""} $name]]
        $net setSigType CLOCK
        set output [$last findITerm Y]
        set macro_net [$output getNet]
        $output disconnect
        $output connect $net
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $macro_net
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
        if {$last ne $buffer} {
            set cells [lrange $cells 0 end-1]
        }
        lappend cells $cell
        set last $cell
        incr added
        set offset [macro_offset $inst $pin $lead $mean]
    }
    foreach cell $cells {
        set offset [best_size $cell $inst $pin $lead $mean]
    }
    set_dont_touch [get_cells [list [$buffer getName] "[$buffer getName]_delay_*"]]
    return $offset
}

set tap_report [open $::env(REPORTS_DIR)/6_macro_taps.rpt w]
unset_timing_derate
lassign [macro_offsets $block] mean offsets
write_macro_offsets $tap_report "on the routed tree" $mean $offsets
remove_fillers
for {set round 0} {$round < $::env(ECO_TAP_ROUNDS)} {incr round} {
    global_route -start_incremental
    set tuned 0
    foreach entry $offsets {
        lassign $entry buffer inst pin lead last offset
        set tolerance [expr {[[$inst getMaster] getName] eq "phy_dfi_dp" ? $::env(ECO_PHY_TOLERANCE) : $::env(ECO_SRAM_TOLERANCE)}]
        if {abs($offset) > $tolerance} {
            tune_macro $block $entry $mean $tolerance
            incr tuned
        }
    }
    if {$tuned == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_taps_drc.rpt -verbose 0
    annotate_corners
    unset_timing_derate
    lassign [macro_offsets $block] mean offsets
    write_macro_offsets $tap_report "after round $round, $tuned macros tuned" $mean $offsets
}
close $tap_report
read_sdc $::env(WDP_FUNC_SDC)
annotate_corners

# ----------------------------------------------------------------------------
#  Hold repair
# ----------------------------------------------------------------------------

# Only hold is repaired here. The earlier stages leave setup met, and a setup
# repair on a routed layout moves more cells than a patch should.
# scan_en is a constant under the functional constraints, and design repair
# passes constant nets by, so its limits are repaired with it left free.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Hold repair only adds delay cells here, and every cell already placed is
# held. Resized by hold repair, a port path's setup buffer once became a
# delay cell on a 18 fF wire, which missed setup by 106 ps at 833 ps once
# routed. Under the shift constraints the functional paths have a 10 ns
# clock, so that repair could slow them freely. ECO_HOLD_ARGS keeps ends
# that meet the margin from padding: at 833 ps, the padding of scan chain
# heads took a scan input path 41 ps of setup and missed by 1.4 ps.
set held_cells {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
source $::env(WDP_ROOT)/flow/hold_cells.tcl
set ::hold_repairs {}
hold_repair_recorded "finish: hold repair" func \
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -verbose {*}$::env(ECO_HOLD_ARGS)
read_sdc $::env(WDP_SHIFT_SDC)
annotate_corners
hold_repair_recorded "finish: hold repair" shift \
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -verbose {*}$::env(ECO_HOLD_ARGS)
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
read_sdc $::env(WDP_FUNC_SDC)
annotate_corners
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
#  Routing and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# Violations that the router leaves at a cell's pins are cleared by giving the
# cells under each marker a free site on either side: the legaliser moves them
# or their neighbours, the nets of every cell that moved lose their wires, and
# global and detailed routing run again. Rounds stop when the report is empty
# or a round moves nothing; what is left stays in the report.
proc drc_markers {report} {
    set markers {}
    if {![file exists $report]} {
        return $markers
    }
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $x0 $y0 $x1 $y1]
        }
    }
    close $stream
    return $markers
}

proc cells_under {block marker reach} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $marker x0 y0 x1 y1
    set x0 [expr {round(($x0 - $reach) * $dbu)}]
    set y0 [expr {round(($y0 - $reach) * $dbu)}]
    set x1 [expr {round(($x1 + $reach) * $dbu)}]
    set y1 [expr {round(($y1 + $reach) * $dbu)}]
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [$inst isBlock] || [$inst isEndCap]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            continue
        }
        lappend found $inst
    }
    return $found
}

proc clear_drc_markers {report rounds} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set markers [drc_markers $report]
        if {[llength $markers] == 0} {
            return 0
        }
        set padded {}
        foreach marker $markers {
            foreach inst [cells_under $block $marker 0.1] {
                lappend padded $inst
            }
        }
        set padded [lsort -unique $padded]
        if {[llength $padded] == 0} {
            break
        }
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] [$inst getLocation]
        }
        global_route -start_incremental
        set names {}
        foreach inst $padded {
            lappend names [$inst getName]
        }
        set_placement_padding -instances [get_cells $names] -left 1 -right 1
        detailed_placement
        set_placement_padding -instances [get_cells $names] -left 0 -right 0
        set nets {}
        set moved 0
        foreach inst [$block getInsts] {
            if {[dict get $before [$inst getName]] eq [$inst getLocation]} {
                continue
            }
            incr moved
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
        }
        foreach net [lsort -unique $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        utl::info FLW 995 "round $round: [llength $markers] markers, [llength $padded] cells padded, $moved cells moved, [llength [lsort -unique $nets]] nets routed again"
        if {$moved == 0} {
            break
        }
        file copy -force $report [file rootname $report]_round$round.rpt
        detailed_route -output_drc $report -verbose 0
    }
    return [llength [drc_markers $report]]
}

clear_drc_markers $::env(REPORTS_DIR)/6_eco_drc.rpt 3
filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

annotate_corners
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/6_eco.rpt

set tap_report [open $::env(REPORTS_DIR)/6_macro_taps.rpt a]
unset_timing_derate
lassign [macro_offsets $block] mean offsets
write_macro_offsets $tap_report "after the hold repair" $mean $offsets
close $tap_report
read_sdc $::env(WDP_FUNC_SDC)
report_hold_cells 6

write_db $::env(RESULTS_DIR)/6_1_fill.odb
