# ============================================================================
#  check_floorplan.tcl   Floorplan, pin and scan rules of the placed DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}
set notes  {}

proc fail {message} {
    lappend ::faults $message
}

proc note {label value} {
    lappend ::notes [format "%-34s %s" $label $value]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

source [file join [file dirname [info script]] flow_settings.tcl]

# ----------------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------------

# The core is the extent of the rows, which must be the one of the settings.
set die [$block getDieArea]
set rows_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$rows_box eq {}} {
        set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $rows_box x0 y0 x1 y1
        set rows_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {$rows_box eq {}} {
    fail "no rows in $::env(CHECK_DEF)"
    set rows_box {0 0 1 1}
}
lassign $rows_box core_x0 core_y0 core_x1 core_y1
foreach name {core_x0 core_y0 core_x1 core_y1} {
    set $name [um [set $name]]
}
set core_setting [config_value CORE_AREA]
foreach value [list $core_x0 $core_y0 $core_x1 $core_y1] setting $core_setting {
    if {$setting eq "" || abs($value - $setting) > 0.001} {
        fail "rows span [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1], not the settings' core $core_setting"
        break
    }
}
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set ratio  [expr {$core_w / $core_h}]
note "core (um)" [format "%.3f x %.3f" $core_w $core_h]
note "aspect ratio" [format "%.3f" $ratio]
lassign [config_value FLOORPLAN_ASPECT_WINDOW] ratio_low ratio_high
if {$ratio_low eq "" || $ratio_high eq "" || $ratio < $ratio_low || $ratio > $ratio_high} {
    fail "core aspect ratio [format %.3f $ratio] is outside $ratio_low to $ratio_high"
}
if {$core_w < $core_h} {
    fail "long edges are not north and south"
}
lassign [config_value DIE_AREA] die_x0 die_y0 die_x1 die_y1
if {$die_x1 eq "" || abs([um [$die xMax]] - $die_x1) > 0.001 || abs([um [$die yMax]] - $die_y1) > 0.001} {
    fail "die [format "%.3f x %.3f" [um [$die xMax]] [um [$die yMax]]] is not the settings' $die_x1 x $die_y1"
}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set die_limit [config_value FLOORPLAN_DIE_AREA_MAX]
note "die area (um2)" [format "%.1f" $die_area]
if {$die_limit eq "" || $die_area > $die_limit} {
    fail "die area [format %.1f $die_area] um2 is over $die_limit um2"
}

# Starting utilization is the first synthesis' cell area, with each flop
# counted at its scan twin's area, and the macros, over this layout's core.
# Both layouts take it from the same synthesis, and each has its window.
set stream [open $::env(SYNTH_SUMMARY)]
set summary [read $stream]
close $stream
if {![regexp -line {^cell area with scan flops \(um2\)\s+([0-9.]+)} $summary -> synth_area] ||
    ![regexp -line {^macro area \(um2\)\s+([0-9.]+)} $summary -> synth_macro_area]} {
    fail "no cell or macro area in $::env(SYNTH_SUMMARY)"
} else {
    set start_util [expr {100.0 * ($synth_area + $synth_macro_area) / ($core_w * $core_h)}]
    lassign [config_value FLOORPLAN_UTIL_WINDOW] util_low util_high
    note "starting utilization (%)" [format "%.2f" $start_util]
    if {$util_low eq "" || $util_high eq "" || $start_util < $util_low || $start_util > $util_high} {
        fail "starting utilization [format %.2f $start_util]% is outside $util_low to $util_high%"
    }
}

set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
note "placed utilization (%)" [format "%.1f" [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

set half_x [expr {($core_x0 + $core_x1) / 2.0}]
set phy_halo 4.0
set sram_halo [config_value MACRO_ROWS_HALO_X]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set master [[$inst getMaster] getName]
    if {$master eq "phy_dfi_dp"} {
        set channel [string index $name end]
        set centre  [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set wanted  [expr {$core_x0 + ($channel + 0.5) * $core_w / 2.0}]
        if {$orient ne "R0"} {
            fail "$name is $orient, not R0"
        }
        if {abs($centre - $wanted) > 0.5} {
            fail "$name is not centred on its half ([format %.2f $centre] against [format %.2f $wanted])"
        }
        if {abs([um [$box yMin]] - $core_y0) > 0.001} {
            fail "$name is not flush with the south core edge"
        }
        set phy_box($channel) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    } elseif {[string match fakeregfile_* $master]} {
        if {$orient ni {R0 MY}} {
            fail "$name is $orient, not R0 or MY"
        }
        regexp {u_channel([01])\.u_(queue|merge)} $name -> channel group
        lappend rows($channel,$group) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $orient $name]
    } else {
        fail "unexpected macro $name ($master)"
    }
}

# Keep-outs: no standard cell within the PHY halo or the register files' halo
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set halo [expr {[[$macro getMaster] getName] eq "phy_dfi_dp" ? $phy_halo : $sram_halo}]
        if {$x1 > [um [$mbox xMin]] - $halo + 0.001 && $x0 < [um [$mbox xMax]] + $halo - 0.001 &&
            $y1 > [um [$mbox yMin]] - $halo + 0.001 && $y0 < [um [$mbox yMax]] + $halo - 0.001} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
note "cells inside macro halos" $intruders

# Rows: queue row above the PHY halo, merge-buffer row above the queue row,
# mirrored pairs facing 6 to 8 um pin channels, channel 1 the mirror image.
set soft_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend soft_blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set channels_found 0
foreach channel {0 1} {
    foreach group {queue merge} count {5 4} {
        if {![info exists rows($channel,$group)] || [llength $rows($channel,$group)] != $count} {
            fail "channel $channel: $count $group SRAMs expected"
            continue
        }
        set row [lsort -real -index 0 $rows($channel,$group)]
        set row_y [lindex $row 0 1]
        foreach sram $row {
            if {abs([lindex $sram 1] - $row_y) > 0.001} {
                fail "[lindex $sram 5] is out of its row"
            }
        }
        if {$group eq "queue" && $row_y < [lindex $phy_box($channel) 3] + $phy_halo} {
            fail "channel $channel queue row overlaps the PHY halo"
        }
        if {$group eq "merge" && $row_y <= [lindex $rows($channel,queue) 0 3]} {
            fail "channel $channel merge-buffer row is not above the queue row"
        }
        for {set index 0} {$index < $count - 1} {incr index} {
            set left  [lindex $row $index]
            set right [lindex $row [expr {$index + 1}]]
            set gap   [expr {[lindex $right 0] - [lindex $left 2]}]
            # MY puts the pins on the east edge, R0 on the west edge.
            set facing [expr {[lindex $left 4] eq "MY" && [lindex $right 4] eq "R0"}]
            if {$facing} {
                if {$gap < 6.0 || $gap > 8.0} {
                    fail "pin channel of [lindex $left 5] and [lindex $right 5] is [format %.2f $gap] um"
                }
                set covered 0
                foreach soft $soft_blockages {
                    if {abs([lindex $soft 0] - [lindex $left 2]) < 0.01 && abs([lindex $soft 2] - [lindex $right 0]) < 0.01} {
                        set covered 1
                    }
                }
                if {!$covered} {
                    fail "pin channel of [lindex $left 5] has no soft blockage"
                }
                incr channels_found
            } elseif {$gap < 0} {
                fail "[lindex $left 5] and [lindex $right 5] overlap"
            } elseif {[lindex $left 4] eq [lindex $right 4]} {
                fail "[lindex $left 5] faces the back of [lindex $right 5]"
            }
        }
    }
}
note "pin channels with soft blockage" $channels_found
if {$channels_found != 8} {
    fail "$channels_found pin channels, 8 expected"
}
foreach group {queue merge} {
    if {![info exists rows(0,$group)] || ![info exists rows(1,$group)]} {
        continue
    }
    foreach sram $rows(0,$group) {
        set twin_name [string map {u_channel0 u_channel1} [lindex $sram 5]]
        foreach twin $rows(1,$group) {
            if {[lindex $twin 5] ne $twin_name} {
                continue
            }
            set mirrored [expr {$core_x0 + $core_x1 - [lindex $sram 2]}]
            if {abs([lindex $twin 0] - $mirrored) > 0.06 || abs([lindex $twin 1] - [lindex $sram 1]) > 0.001} {
                fail "[lindex $twin 5] is not the mirror image of [lindex $sram 5]"
            }
            if {[lindex $twin 4] eq [lindex $sram 4]} {
                fail "[lindex $twin 5] keeps the orientation of [lindex $sram 5]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

proc pin_shape {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "port $name is missing"
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] \
                [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
                [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
        }
    }
    fail "port $name is not placed"
    return {}
}

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# North: read back in the order of the pin-order file
set stream [open $::env(PIN_ORDER_FILE)]
set north {}
while {[gets $stream line] >= 0} {
    if {![string match "#*" $line] && [string trim $line] ne ""} {
        lappend north [lrange $line 1 2]
    }
}
close $stream
set wide 0
set previous_x -1.0
set order_faults 0
foreach entry $north {
    lassign $entry layer name
    set shape [pin_shape $name]
    if {$shape eq {}} {
        continue
    }
    lassign $shape pin_layer x y
    if {[regexp {_(wr_data|wr_ecc|wr_mask|rd_data|rd_ecc)\[} $name]} {
        incr wide
    } else {
        regexp {^ch([01])_} $name -> channel
        if {($channel == 0) != ($x < $half_x)} {
            fail "$name stands over the other channel's half"
        }
    }
    if {$y < $die_y1 - 1.0} {
        fail "$name is not on the north edge"
    }
    if {$pin_layer ne $layer} {
        fail "$name is on $pin_layer, not $layer"
    }
    if {$x <= $previous_x} {
        incr order_faults
        if {$order_faults <= 5} {
            fail "$name breaks the north pin order at x = [format %.3f $x]"
        }
    }
    set previous_x $x
}
note "north pins read back" [llength $north]
note "wide north pins" $wide
if {$wide != 1216} {
    fail "$wide wide north pins, 1216 expected"
}
if {$order_faults > 0} {
    fail "$order_faults north pins out of order"
}

# West, south and the count of all ports
set west_pins 0
set south_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shape [pin_shape $name]
    if {$shape eq {}} {
        continue
    }
    lassign $shape layer x y
    if {[regexp {^(clk|rst_n|reg_|scan_)} $name]} {
        incr west_pins
        if {$x > $die_x0 + 1.0 || $layer ni {M4 M6}} {
            fail "$name is not a west pin on M4 or M6"
        }
        if {$name eq "clk" && abs($y - ($die_y0 + $die_y1) / 2.0) > 1.0} {
            fail "clk is not at the middle of the west edge"
        }
    } elseif {[string match phy* $name]} {
        incr south_pins
        if {$y > $die_y0 + 1.0 || $layer ne "M5"} {
            fail "$name is not a south pin on M5"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set box [$iterm getBBox]
                set macro_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
                if {abs($macro_x - $x) > 0.03} {
                    fail "$name is not straight below its macro pin"
                }
            }
        }
    } elseif {$y < $die_y1 - 1.0} {
        fail "$name is not on the north edge"
    }
}
note "west pins" $west_pins
note "south pins" $south_pins
if {$south_pins != 580} {
    fail "$south_pins south pins, 580 expected"
}

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------

set tech [ord::get_db_tech]
set low  [config_value MIN_ROUTING_LAYER]
set high [config_value MAX_ROUTING_LAYER]
note "signal routing layers" "$low to $high"
if {$high ne "M7"} {
    fail "signal routing reaches $high, the top signal layer is M7"
}
if {[$tech findLayer $low] eq "NULL" || [[$tech findLayer $low] getRoutingLevel] < 1} {
    fail "lowest routing layer $low is not a metal"
}

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

# Spare flops stay out of the chains and off scan_en, inputs tied low.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        incr plain_flops
    }
}
note "scan flops" $scan_flops
note "spare flops, out of the chains" $spare_flops
if {$plain_flops > 0} {
    fail "$plain_flops flip-flops are not scan flops"
}

# Repair puts buffers and inverter pairs on the chains and on scan_en.
proc repeater_kind {master} {
    if {[regexp {^(BUF|CKBUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return ""
}

# Pins reached from a net through repeaters, each with its inversion count
proc reached_pins {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend found [list port $bterm $inverted]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [repeater_kind [[$inst getMaster] getName]]
            if {$kind eq ""} {
                lappend found [list pin $iterm $inverted]
                continue
            }
            set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $flip]
                }
            }
        }
    }
    return $found
}

proc scan_step {net} {
    set flops {}
    set ports {}
    foreach pin [reached_pins $net] {
        lassign $pin kind object
        if {$kind eq "port"} {
            lappend ports [$object getName]
        } elseif {[[$object getMTerm] getName] eq "SI" &&
                  [string match SDFH* [[[$object getInst] getMaster] getName]]} {
            lappend flops [$object getInst]
        }
    }
    return [list $flops $ports]
}

set seen [dict create]
set chains_ok 0
set worst_end 0.0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set ends {}
    while {1} {
        lassign [scan_step $net] loads ends
        if {[llength $loads] != 1} {
            break
        }
        set inst [lindex $loads 0]
        if {[dict exists $seen [$inst getName]]} {
            fail "chain $chain loops back to [$inst getName]"
            break
        }
        dict set seen [$inst getName] $chain
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$length == 0 || [lsearch -exact $ends "scan_out\[$chain\]"] < 0} {
        fail "chain $chain does not end on scan_out\[$chain\] after $length flops"
        continue
    }
    if {![string match {*$_SDFF*} [$last getName]]} {
        fail "chain $chain ends on [$last getName], which has no reset"
    }
    # The chains follow the clock gates, so their ends stand anywhere in the
    # core. Each scan port then has a buffer of its own beside its pin.
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set port_term [$block findBTerm $port]
        set iterms [[$port_term getNet] getITerms]
        set buffer [lindex $iterms 0]
        if {[llength $iterms] != 1 || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
            fail "$port does not end on a port buffer of its own"
            continue
        }
        set pin_box [$port_term getBBox]
        set cell_box [[$buffer getInst] getBBox]
        set distance [um [expr {abs([$cell_box xMin] - [$pin_box xMin]) + abs([$cell_box yMin] - [$pin_box yMin])}]]
        set worst_end [expr {max($worst_end, $distance)}]
        if {$distance > 10.0} {
            fail "the buffer of $port stands [format %.1f $distance] um from its pin"
        }
    }
    incr chains_ok
}
note "scan chains" $chains_ok
note "scan port buffers from their pins (um)" [format "%.1f" $worst_end]
if {[dict size $seen] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain"
}

# scan_en reaches every scan flop and every clock gate, through buffers
# and an even number of inverters
set enabled [dict create]
foreach pin [reached_pins [$block findNet scan_en]] {
    lassign $pin kind object inverted
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && !$inverted} {
        dict set enabled [[$object getInst] getName] 1
    }
}
set gates 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        if {[string match ICG* $master]} {
            incr gates
        }
        if {![dict exists $enabled [$inst getName]]} {
            fail "[$inst getName]/SE is not driven by scan_en"
        }
    }
}
note "clock gates on scan_en" $gates

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

foreach line $notes {
    puts $line
}
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults] > 0} {
    puts "check_floorplan: [llength $faults] rules failed on $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: all rules hold on $::env(CHECK_DEF)"
