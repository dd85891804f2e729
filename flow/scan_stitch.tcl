# ============================================================================
#  scan_stitch.tcl   Stitch 16 scan chains by location
# ============================================================================

# The flow sources this file inside a procedure, so shared values are global.
global block dbu port_track

set block [ord::get_db_block]
set chains 16

# ----------------------------------------------------------------------------
#  Scan flops by location
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                                  [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $flops] < $chains} {
    utl::error FLW 940 "only [llength $flops] scan flops"
}

# Synthesis names a register with a synchronous reset $_SDFF..., and these
# hold a known value after reset, so every chain ends on one.
proc is_reset_flop {inst} {
    return [string match {*$_SDFF*} [$inst getName]]
}

# ----------------------------------------------------------------------------
#  Chain order
# ----------------------------------------------------------------------------

# The flops are cut into 16 horizontal bands of equal count. In each band the
# lower half runs east and the upper half back west, so every chain starts
# and ends near the west edge, where its scan ports are. The last flop of a
# chain is the reset flop nearest to the west end of its band, taken from a
# neighbouring band where its own has none.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set west_edge [[$block getCoreArea] xMin]
set bands {}
set tails {}
set taken [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set band  [lrange $flops $first $last]
    set centre [lindex $band [expr {[llength $band] / 2}] 2]
    set best ""
    set best_distance 0
    foreach flop $flops {
        lassign $flop inst x y
        if {![is_reset_flop $inst] || [dict exists $taken $inst]} {
            continue
        }
        set distance [expr {($x - $west_edge) + abs($y - $centre)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 941 "no reset flop left to end chain $chain on"
    }
    dict set taken $best 1
    lappend bands $band
    lappend tails $best
}

set orders {}
foreach band $bands tail $tails {
    set kept {}
    foreach flop $band {
        if {![dict exists $taken [lindex $flop 0]]} {
            lappend kept $flop
        }
    }
    set half [expr {[llength $kept] / 2}]
    set east [lsort -integer -index 1 [lrange $kept 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $kept $half end]]
    set order {}
    foreach flop [concat $east $west] {
        lappend order [lindex $flop 0]
    }
    lappend order $tail
    lappend orders $order
}

# ----------------------------------------------------------------------------
#  Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 942 "no port $name"
    }
    return [$bterm getNet]
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set chain 0
foreach order $orders {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Synthesis ties scan_out low, and placement may have dropped the buffer
    # behind the tie. The chain's last output takes over the port buffer,
    # or a new one where the tie drives the port directly.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $previous
            }
        }
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set box [[lindex $order end] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    utl::info FLW 944 "chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
    incr chain
}

# New port buffers join the supply nets.
global_connect

# ----------------------------------------------------------------------------
#  Scan ports
# ----------------------------------------------------------------------------

# Each chain's scan_in and scan_out move level with its first and last flop
# on M6, one track (0.064 um) up where two would share a track.
set dbu      [$block getDbUnitsPerMicron]
set die_x0   [expr {[[$block getDieArea] xMin] / double($dbu)}]
set m6_pitch 0.064
set m6_start 0.016
proc flop_centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set chain 0
foreach order $orders {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $order 0] [lindex $order end]] {
        set track [expr {round(([flop_centre_y $inst] - $m6_start) / $m6_pitch)}]
        while {[info exists port_track($track)]} {
            incr track
        }
        set port_track($track) 1
        place_pin -pin_name $name -layer M6 \
            -location [list [expr {$die_x0 + 0.2}] [expr {$m6_start + $track * $m6_pitch}]] \
            -pin_size {0.400 0.032}
    }
    incr chain
}

# ----------------------------------------------------------------------------
#  Unused tie cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
