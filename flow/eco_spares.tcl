# ============================================================================
#  eco_spares.tcl   Merge-pulse check built from spare cells
# ============================================================================

# The routed release 1.1 layout is rewired on metal only. In each channel,
# the pulse cycle's slot (the merge unit's merge_slot and merge_valid
# registers) is compared with the slot of each checked event, and a match
# is ORed into the event's flag register:
#
#   hit = event_valid & merge_valid & !reset & (event_slot == merge_slot)
#   D   = old D | hit
#
# Every cell comes from the channel's spare groups. No cell is added, moved,
# removed or resized, and only the nets whose pins change are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(LAYER_PARASITICS_FILE)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set report  [open $::env(REPORTS_DIR)/6_0_eco_spares.rpt w]
set changed {}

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
#  Spare cells
# ----------------------------------------------------------------------------

# Each group holds an AO22, a buffer, a flop, two inverters, two NAND2 and
# two NOR2, with every input on the group's tie-low net.
proc collect_spares {channel} {
    set spares {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_ch${channel}_r\\d+_c\\d+_(ao22|nand2_\\d|nor2_\\d|inv_\\d|buf)\$" $name -> kind]} {
            continue
        }
        regsub {_\d$} $kind "" kind
        dict lappend spares $kind [list $inst [centre $inst]]
    }
    return $spares
}

proc take_spare {channel kind place} {
    set best ""
    set best_distance 1e9
    foreach entry [dict get $::spares($channel) $kind] {
        lassign $entry inst location
        if {[dict exists $::used [$inst getName]]} {
            continue
        }
        set d [distance $location $place]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        utl::error FLW 984 "channel $channel has no free spare $kind"
    }
    dict set ::used [$best getName] 1
    return $best
}

# Spares are held dont_touch until used. Inputs leave the tie net for their
# signals, and the output gets a net of its own. Both nets are routed again.
proc wire_spare {inst inputs output_name} {
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set term [$inst findITerm $pin]
        set tie [$term getNet]
        set held [$tie isDoNotTouch]
        $tie setDoNotTouch 0
        $term disconnect
        $tie setDoNotTouch $held
        $term connect $net
        lappend ::changed $tie $net
    }
    set output [odb::dbNet_create $::block $output_name]
    [$inst findITerm Y] connect $output
    lappend ::changed $output
    lassign [centre $inst] x y
    note [format "  %-28s %-20s (%6.1f, %6.1f)  %s" [$inst getName] [[$inst getMaster] getName] $x $y $output_name]
    return $output
}

proc midpoint {nets {toward ""}} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach net $nets {
        lassign [driver_location $net] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
    }
    if {$toward ne ""} {
        lassign $toward x y
        set sx [expr {$sx + $n * $x}]
        set sy [expr {$sy + $n * $y}]
        set n [expr {2 * $n}]
    }
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# ----------------------------------------------------------------------------
#  Gates
# ----------------------------------------------------------------------------

proc gate {channel kind pins name toward} {
    set nets {}
    foreach {pin net} $pins {
        lappend nets $net
    }
    set inst [take_spare $channel $kind [midpoint $nets $toward]]
    return [wire_spare $inst $pins $name]
}

# Nearest free spares of a kind, without taking them
proc nearest_free {channel kind place count} {
    set free {}
    foreach entry [dict get $::spares($channel) $kind] {
        lassign $entry inst location
        if {![dict exists $::used [$inst getName]]} {
            lappend free [list [distance $location $place] $inst]
        }
    }
    set free [lsort -real -index 0 $free]
    if {[llength $free] < $count} {
        return [list 1e9 {}]
    }
    set chosen [lrange $free 0 [expr {$count - 1}]]
    return [list [lindex $chosen end 0] [lmap entry $chosen {lindex $entry 1}]]
}

# An equality bit is one AO22 (a.b + a'.b'), three NAND2 or three NOR2,
# whichever lies nearest to its inputs and its register.
proc xnor_bit {channel a a_n b b_n name toward} {
    set place [midpoint [list $a $b] $toward]
    set options {}
    foreach {kind count} {ao22 1 nand2 3 nor2 3} {
        lassign [nearest_free $channel $kind $place $count] cost cells
        lappend options [list $cost $kind $cells]
    }
    lassign [lindex [lsort -real -index 0 $options] 0] cost kind cells
    if {$cost >= 1e9} {
        utl::error FLW 984 "channel $channel has no free spares for $name"
    }
    foreach cell $cells {
        dict set ::used [$cell getName] 1
    }
    switch $kind {
        ao22 {
            return [wire_spare $cells [list A1 $a A2 $b B1 $a_n B2 $b_n] $name]
        }
        nand2 {
            lassign $cells first second third
            set both [wire_spare $first [list A $a B $b] ${name}_both]
            set none [wire_spare $second [list A $a_n B $b_n] ${name}_none]
            return [wire_spare $third [list A $both B $none] $name]
        }
        nor2 {
            lassign $cells first second third
            set only_b [wire_spare $first [list A $a B $b_n] ${name}_only_b]
            set only_a [wire_spare $second [list A $a_n B $b] ${name}_only_a]
            return [wire_spare $third [list A $only_b B $only_a] $name]
        }
    }
}

# ----------------------------------------------------------------------------
#  Change, channel by channel
# ----------------------------------------------------------------------------

# Incremental routing follows every netlist change from here on.
global_route -start_incremental

set used [dict create]
set events {
    write  u_ingress.port_slot_q     u_ingress.port_valid_q      u_queue.event_write_busy
    issue  u_queue.issue_slot_q      u_queue.issue_valid_q       u_queue.event_issue_state
    notice u_read_tracker.notice_slot u_read_tracker.notice_valid u_queue.event_merge_state
}

foreach channel {0 1} {
    set unit u_channel$channel
    set spares($channel) [collect_spares $channel]
    note "Channel $channel"

    # Merge pulse and queue reset
    set pulse [find_registers "$unit.u_merge.merge_valid*" 1]
    set reset [find_registers "$unit.reset_queue_q*" 1]
    # Each merge slot bit feeds all three comparisons, so both of its
    # polarities get a spare buffer beside the register.
    set merge_bits {}
    foreach inst [find_registers "$unit.u_merge.merge_slot*" 7] {
        set bit [bit_index $inst]
        set b [true_net $inst]
        if {$b eq ""} {
            utl::error FLW 986 "no true net of [$inst getName]"
        }
        set place [centre $inst]
        dict set merge_bits $bit [list \
            [gate $channel buf [list A $b] eco_ch${channel}_merge_slot_$bit $place] \
            [gate $channel buf [list A [complement_net $inst]] eco_ch${channel}_merge_slot_n_$bit $place]]
    }
    set pulse_true [true_net $pulse]
    if {$pulse_true eq ""} {
        utl::error FLW 985 "no true net of [$pulse getName]"
    }

    # The ORs go in first, between each flag register and its old D
    # driver, because the old D paths keep only about 100 ps of slack.
    set flags {}
    foreach {event slot_pattern valid_pattern flag_pattern} $events {
        set flag   [find_registers "$unit.$flag_pattern*" 1]
        set old_d  [[$flag findITerm D] getNet]
        set place  [midpoint [list $old_d] [centre $flag]]
        dict set flags $event [list $flag $old_d [take_spare $channel nor2 $place] \
                                   [take_spare $channel inv [centre $flag]]]
    }

    # pulse_n = !(merge_valid & !reset), one for the three events
    set flag_place [centre [lindex [dict get $flags write] 0]]
    set pulse_n [gate $channel nand2 [list A $pulse_true B [complement_net $reset]] \
                     eco_ch${channel}_pulse_n $flag_place]

    # Equality bits, taken a bit of each event in turn so that no event is
    # left with only the far groups
    set slots {}
    foreach {event slot_pattern valid_pattern flag_pattern} $events {
        foreach inst [find_registers "$unit.$slot_pattern*" 7] {
            dict set slots $event [bit_index $inst] $inst
        }
    }
    set equal {}
    for {set bit 0} {$bit < 7} {incr bit} {
        lassign [dict get $merge_bits $bit] b b_n
        foreach {event slot_pattern valid_pattern flag_pattern} $events {
            set inst [dict get $slots $event $bit]
            set toward [centre [lindex [dict get $flags $event] 0]]
            set a   [true_net $inst]
            set a_n [complement_net $inst]
            if {$a eq ""} {
                set a [gate $channel inv [list A $a_n] eco_ch${channel}_${event}_slot_$bit [centre $inst]]
            }
            dict lappend equal $event \
                [xnor_bit $channel $a $a_n $b $b_n eco_ch${channel}_${event}_equal_$bit $toward]
        }
    }

    foreach {event slot_pattern valid_pattern flag_pattern} $events {
        lassign [dict get $flags $event] flag old_d or_n or_inv
        set valid  [find_registers "$unit.$valid_pattern*" 1]
        set prefix eco_ch${channel}_$event

        # AND of the bits and the event's valid, each gate between its
        # inputs, and the last one beside the flag register
        set valid_true [true_net $valid]
        if {$valid_true eq ""} {
            set valid_true [gate $channel inv [list A [complement_net $valid]] ${prefix}_valid [centre $valid]]
        }
        lassign [dict get $equal $event] e0 e1 e2 e3 e4 e5 e6
        set n01   [gate $channel nand2 [list A $e0 B $e1] ${prefix}_n01 ""]
        set n23   [gate $channel nand2 [list A $e2 B $e3] ${prefix}_n23 ""]
        set n45   [gate $channel nand2 [list A $e4 B $e5] ${prefix}_n45 ""]
        set n6v   [gate $channel nand2 [list A $e6 B $valid_true] ${prefix}_n6v ""]
        set low   [gate $channel nor2 [list A $n01 B $n23] ${prefix}_low ""]
        set high  [gate $channel nor2 [list A $n45 B $n6v] ${prefix}_high ""]
        set all_n [gate $channel nand2 [list A $low B $high] ${prefix}_all_n ""]
        set hit   [gate $channel nor2 [list A $all_n B $pulse_n] ${prefix}_hit [centre $flag]]

        # D = old D | hit
        set d_term [$flag findITerm D]
        set d_n [wire_spare $or_n [list A $old_d B $hit] ${prefix}_d_n]
        $d_term disconnect
        lappend changed $old_d
        set d [wire_spare $or_inv [list A $d_n] ${prefix}_d]
        $d_term connect $d
        note [format "  %-28s D now on %s, was %s" [$flag getName] [$d getName] [$old_d getName]]
    }
}

# ----------------------------------------------------------------------------
#  Spares used
# ----------------------------------------------------------------------------

set groups [dict create]
dict for {name value} $used {
    regexp {^(spare_ch\d_r\d+_c\d+)_} $name -> group
    dict incr groups $group
}
note "Spare cells used: [dict size $used] in [dict size $groups] groups"
dict for {group count} $groups {
    note [format "  %-20s %d cells" $group $count]
}

# ----------------------------------------------------------------------------
#  Incremental routing
# ----------------------------------------------------------------------------

# The nets whose pins changed lose their wires and are routed again. No
# cell moved, so the fill of release 1.1 stays as it is.
set rerouted [lsort -unique $changed]
note "Nets routed again: [llength $rerouted]"
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_spares_drc.rpt -verbose 1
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
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/6_0_eco_spares.rpt
report_worst_slack -min -digits 1 >> $::env(REPORTS_DIR)/6_0_eco_spares.rpt
foreach channel {0 1} {
    report_checks -to [get_pins u_channel$channel.u_queue.event_*/D] -group_path_count 3 \
        -format full_clock_expanded >> $::env(REPORTS_DIR)/6_0_eco_spares.rpt
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
