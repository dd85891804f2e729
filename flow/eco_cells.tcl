# ============================================================================
#  eco_cells.tcl   Merge-pulse check as new cells in free sites
# ============================================================================

# The routed release 1.1 layout gets the merge-pulse check as new cells. In
# each channel the pulse cycle's slot (the merge unit's merge_slot and
# merge_valid registers) is compared with the slot of each checked event,
# and a match is ORed into the event's flag register:
#
#   hit = event_valid & merge_valid & !reset & (event_slot == merge_slot)
#   D   = old D | hit
#
# The spare groups could not build this in time (run record ECO), so the
# cells are new. They go into sites that fill held, every other cell stays
# locked where it is, and only the nets whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(LAYER_PARASITICS_FILE)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set report  [open $::env(REPORTS_DIR)/6_0_eco_cells.rpt w]
set changed {}
set added   {}

proc note {text} {
    puts $::report $text
    puts $text
}

# ----------------------------------------------------------------------------
#  Queries
# ----------------------------------------------------------------------------

proc find_registers {pattern count} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 981 "expected $count registers for $pattern, found [llength $found]"
    }
    return $found
}

proc bit_index {inst} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        utl::error FLW 982 "no bit index in [$inst getName]"
    }
    return $index
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A register's QN net carries the complement. The true value is taken from
# an inverter that the register already drives, where there is one.
proc complement_net {inst} {
    return [[$inst findITerm QN] getNet]
}

proc true_net {inst} {
    set complement [complement_net $inst]
    foreach sink [$complement getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$sink isInputSignal] && [string match INV* [$master getName]] \
                && ![string match spare_* [[$sink getInst] getName]]} {
            return [[[$sink getInst] findITerm Y] getNet]
        }
    }
    return ""
}

proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [centre [$term getInst]]
        }
    }
    utl::error FLW 983 "net [$net getName] has no driver"
}

# ----------------------------------------------------------------------------
#  New cells
# ----------------------------------------------------------------------------

# A new cell starts at the mean of its drivers and its register, and the
# legaliser then moves it, alone, into the nearest free sites.
proc new_cell {master_name pins name toward} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_out]
    set nets {}
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        lappend nets $net
        lappend ::changed $net
    }
    [$inst findITerm Y] connect $output
    lappend ::changed $output
    lassign [midpoint $nets $toward] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $output
}

proc midpoint {nets toward} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach net $nets {
        lassign [driver_location $net] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
    }
    lassign $toward x y
    set sx [expr {$sx + $n * $x}]
    set sy [expr {$sy + $n * $y}]
    set n [expr {2 * $n}]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# ----------------------------------------------------------------------------
#  Room for the cells
# ----------------------------------------------------------------------------

# Fill leaves, and every placed cell is locked, so that legalisation moves
# only the new cells. Incremental routing follows every change from here.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------------
#  Change, channel by channel
# ----------------------------------------------------------------------------

set events {
    write  u_ingress.port_slot_q      u_ingress.port_valid_q      u_queue.event_write_busy
    issue  u_queue.issue_slot_q       u_queue.issue_valid_q       u_queue.event_issue_state
    notice u_read_tracker.notice_slot u_read_tracker.notice_valid u_queue.event_merge_state
}

foreach channel {0 1} {
    set unit u_channel$channel
    note "Channel $channel"

    # pulse = merge_valid & !reset, one for the three events
    set pulse_reg [find_registers "$unit.u_merge.merge_valid*" 1]
    set reset_reg [find_registers "$unit.reset_queue_q*" 1]
    set pulse_true [true_net $pulse_reg]
    if {$pulse_true eq ""} {
        utl::error FLW 985 "no true net of [$pulse_reg getName]"
    }
    set merge_bits {}
    foreach inst [find_registers "$unit.u_merge.merge_slot*" 7] {
        dict set merge_bits [bit_index $inst] [complement_net $inst]
    }
    set write_flag [find_registers "$unit.u_queue.event_write_busy*" 1]
    set pulse [new_cell AND2x2_ASAP7_75t_R [list A $pulse_true B [complement_net $reset_reg]] \
                   eco_ch${channel}_pulse [centre $write_flag]]

    foreach {event slot_pattern valid_pattern flag_pattern} $events {
        set flag   [find_registers "$unit.$flag_pattern*" 1]
        set valid  [find_registers "$unit.$valid_pattern*" 1]
        set toward [centre $flag]
        set prefix eco_ch${channel}_$event

        # Equality of the seven slot bits, both taken inverted from QN
        set equal {}
        foreach inst [lsort -command {apply {{x y} {expr {[bit_index $x] - [bit_index $y]}}}} \
                          [find_registers "$unit.$slot_pattern*" 7]] {
            set bit [bit_index $inst]
            lappend equal [new_cell XNOR2x2_ASAP7_75t_R \
                [list A [complement_net $inst] B [dict get $merge_bits $bit]] ${prefix}_equal_$bit $toward]
        }

        # AND of the bits, the event's valid and the pulse
        set valid_true [true_net $valid]
        if {$valid_true eq ""} {
            set valid_true [new_cell INVx1_ASAP7_75t_R [list A [complement_net $valid]] ${prefix}_valid $toward]
        }
        lassign $equal e0 e1 e2 e3 e4 e5 e6
        set low  [new_cell AND4x1_ASAP7_75t_R [list A $e0 B $e1 C $e2 D $e3] ${prefix}_low $toward]
        set high [new_cell AND4x1_ASAP7_75t_R [list A $e4 B $e5 C $e6 D $valid_true] ${prefix}_high $toward]
        set hit  [new_cell AND3x1_ASAP7_75t_R [list A $low B $high C $pulse] ${prefix}_hit $toward]

        # D = old D | hit
        set d_term [$flag findITerm D]
        set old_d  [$d_term getNet]
        $d_term disconnect
        lappend changed $old_d
        set d [new_cell OR2x2_ASAP7_75t_R [list A $old_d B $hit] ${prefix}_d $toward]
        $d_term connect $d
        note [format "  %-48s D now on %s, was %s" [$flag getName] [$d getName] [$old_d getName]]
    }
}

# ----------------------------------------------------------------------------
#  Placement of the new cells
# ----------------------------------------------------------------------------

set wanted {}
foreach inst $added {
    dict set wanted [$inst getName] [centre $inst]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
note "New cells: [llength $added]"
foreach inst $added {
    lassign [centre $inst] x y
    note [format "  %-28s %-20s (%6.1f, %6.1f)  moved %4.1f um by legalisation" [$inst getName] \
        [[$inst getMaster] getName] $x $y [distance [list $x $y] [dict get $wanted [$inst getName]]]]
}
filler_placement $::env(ECO_FILL_CELLS)
check_placement

# ----------------------------------------------------------------------------
#  Incremental routing
# ----------------------------------------------------------------------------

# The nets whose pins changed lose their wires and are routed again.
set rerouted [lsort -unique $changed]
note "Nets routed again: [llength $rerouted]"
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_cells_drc.rpt -verbose 1
global_connect

# ----------------------------------------------------------------------------
#  New paths on extracted wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(WDP_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
note "Flag registers on extracted wires"
foreach channel {0 1} {
    foreach flag {event_write_busy event_issue_state event_merge_state} {
        set pin [get_pins u_channel$channel.u_queue.$flag*/D]
        set setup [get_property [find_timing_paths -to $pin -path_delay max] slack]
        set hold  [get_property [find_timing_paths -to $pin -path_delay min] slack]
        note [format "  channel %d %-20s setup %7.1f ps  hold %7.1f ps" $channel $flag $setup $hold]
    }
}
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/6_0_eco_cells.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/6_0_eco_cells.rpt
foreach channel {0 1} {
    report_checks -to [get_pins u_channel$channel.u_queue.event_*/D] -group_path_count 3 \
        -format full_clock_expanded >> $::env(REPORTS_DIR)/6_0_eco_cells.rpt
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
