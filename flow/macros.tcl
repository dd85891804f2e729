# ============================================================================
#  macros.tcl   PHY and SRAM placement, keep-outs, pin channels
# ============================================================================

# The flow sources this file inside a procedure, so shared values are global.
global block dbu core_x0 core_y0 core_w half_w site_w pin_channel back_gap sram_grid

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site_w 0.054

# The PHY pins sit on M5 tracks when its origin is on 0.432 um (sites and
# M5 pitch), and the register-file pins on M4 tracks when its origin is on
# 2.160 um (rows and M4 pitch).
set phy_grid  0.432
set sram_grid 2.160

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set half_w  [expr {$core_w / 2.0}]

# ----------------------------------------------------------------------------
#  Floorplan figures (um)
# ----------------------------------------------------------------------------

set phy_halo      4.0
set dfi_band      6.0
set pin_channel   7.0
set row_gap       3.0
set back_gap      0.108

# ----------------------------------------------------------------------------
#  Placement procedures
# ----------------------------------------------------------------------------

# Channel 1 is the mirror image of channel 0 about the vertical centre line.
# x is the site-aligned channel-0 position from the core's left edge; the
# mirrored position is rounded down to a site, and R0 and MY swap.
proc place_in_channel {inst channel x y orient} {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($::dbu)}]
    if {$channel == 1} {
        set x [expr {floor(($::core_w - $x - $width) / $::site_w) * $::site_w}]
        if {$orient eq "R0"} {
            set orient MY
        } elseif {$orient eq "MY"} {
            set orient R0
        }
    }
    set x [expr {$::core_x0 + $x}]
    set y [expr {ceil(($::core_y0 + $y) / $::sram_grid - 1e-6) * $::sram_grid}]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    return [list $x $y [expr {$x + $width}] [expr {$y + [$master getHeight] / double($::dbu)}]]
}

proc next_site {value} {
    return [expr {ceil($value / $::site_w - 1e-6) * $::site_w}]
}

proc find_insts {pattern master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc soft_blockage {box} {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $::block [um $x0] [um $y0] [um $x1] [um $y1]]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
#  PHY macros
# ----------------------------------------------------------------------------

# Both keep R0, so the PHY-side pins face the south edge in each half. The
# 4 um halo is kept free of rows by the tap cell step.
foreach channel {0 1} {
    set phy [find_insts "u_phy$channel" phy_dfi_dp]
    if {[llength $phy] != 1} {
        utl::error FLW 901 "expected one PHY macro u_phy$channel, found [llength $phy]"
    }
    set width [expr {[[$phy getMaster] getWidth] / double($dbu)}]
    set x [expr {$half_w * $channel + ($half_w - $width) / 2.0}]
    set x [snap [expr {$core_x0 + $x}] $phy_grid]
    $phy setOrient R0
    $phy setLocation [um $x] [um $core_y0]
    $phy setPlacementStatus FIRM
    set phy_top($channel) [expr {[[$phy getMaster] getHeight] / double($dbu) + $phy_halo}]
}

# ----------------------------------------------------------------------------
#  SRAM rows
# ----------------------------------------------------------------------------

# Each row is laid out west to east in channel 0 as mirrored pairs around a
# shared pin channel (MY, channel, R0). The queue row has a fifth SRAM,
# mirrored, whose pins face the east logic column.
proc place_row {insts channel y} {
    set sram_w [expr {[[[lindex $insts 0] getMaster] getWidth] / double($::dbu)}]
    set count  [llength $insts]
    set pairs  [expr {$count / 2}]
    set row_w  [expr {$count * $sram_w + $pairs * $::pin_channel + ($count - 1 - $pairs) * $::back_gap}]
    set x [next_site [expr {($::half_w - $row_w) / 2.0}]]
    set boxes {}
    set index 0
    foreach inst $insts {
        set in_pair [expr {$index < 2 * $pairs}]
        if {$in_pair && $index % 2 == 1} {
            set orient R0
        } else {
            set orient MY
        }
        lappend boxes [place_in_channel $inst $channel $x $y $orient]
        if {$in_pair && $index % 2 == 0} {
            set x [next_site [expr {$x + $sram_w + $::pin_channel}]]
        } else {
            set x [next_site [expr {$x + $sram_w + $::back_gap}]]
        }
        incr index
    }
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set left  [lindex $boxes [expr {2 * $pair}]]
        set right [lindex $boxes [expr {2 * $pair + 1}]]
        if {[lindex $left 0] > [lindex $right 0]} {
            lassign [list $right $left] left right
        }
        soft_blockage [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
    }
    return [lindex $boxes 0 3]
}

foreach channel {0 1} {
    set queue  [find_insts "u_channel$channel.u_queue.*" fakeregfile_128x64]
    set buffer [find_insts "u_channel$channel.u_merge.*" fakeregfile_64x64]
    if {[llength $queue] != 5 || [llength $buffer] != 4} {
        utl::error FLW 902 "channel $channel: expected 5 queue and 4 merge-buffer SRAMs, found [llength $queue] and [llength $buffer]"
    }
    set queue_top [place_row $queue $channel [expr {$phy_top($channel) + $dfi_band}]]
    place_row $buffer $channel [expr {$queue_top - $core_y0 + $row_gap}]
}

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        utl::info FLW 903 "[$inst getName] [$inst getOrient] [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]"
    }
}
