# ============================================================================
#  cts_finish.tcl   Early macro clocks, budgets, repair
# ============================================================================

# The flow sources this file inside a procedure, so shared values are global.
global block dbu clock_nets

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Budgets from the built tree
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(WDP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
utl::info FLW 983 [format "mean register clock arrival at SS %.1f ps" $mean]

# ----------------------------------------------------------------------------
#  Tree nets with their polarity
# ----------------------------------------------------------------------------

# Nets are followed from clk through buffers and inverters and never past a
# clock gate, so that a register file is hung on the free-running clock.
proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

set clock_nets {}
set pending [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater [$inst getMaster]]} {
            continue
        }
        set flip [expr {[string match *INV* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {!$flip} {
                    lappend clock_nets [list $inst [$output getMTerm] [$output getNet]]
                }
                lappend pending [list [$output getNet] $flip]
            }
        }
    }
}
utl::info FLW 984 "[llength $clock_nets] upright tree nets"

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
#  Macro clocks
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pins, fed from the
# tree net whose arrival puts the pins ahead of the mean register arrival by
# the macro's advance: the PHY's internal insertion, and the register
# files' derated hold time. A tree net within 60 um is preferred, and the
# choice is made again once the buffer's own delay has been measured.
set advance(fakeregfile_128x64) $::env(SRAM_CLOCK_ADVANCE)
set advance(fakeregfile_64x64)  $::env(SRAM_CLOCK_ADVANCE)
set advance(phy_dfi_dp)         $::env(PHY_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macros [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst pin
    dict lappend macros [$inst getName] $pin
}

set index 0
set buffers {}
dict for {name pins} $macros {
    set inst   [$block findInst $name]
    set lead   $advance([[$inst getMaster] getName])
    lassign [centre [[$inst findITerm [lindex $pins 0]] getBBox]] pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net    [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $inst [lindex $pins 0] $pin_x $pin_y $lead]
    incr index
}
global_connect

proc choose_source {pin_x pin_y wanted} {
    set best ""
    set best_cost 0
    foreach entry $::clock_nets {
        lassign $entry driver mterm net
        if {[string match macro_clock_* [$net getName]]} {
            continue
        }
        lassign [centre [$driver getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
        set arrival [pin_arrival "[$driver getName]/[$mterm getName]"]
        set cost [expr {abs($arrival - $wanted) + max(0.0, $distance - 60.0)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    return $best
}

# First guess on placement wires, 20 ps through the new buffer
foreach entry $buffers {
    lassign $entry buffer inst pin pin_x pin_y lead
    [$buffer findITerm A] connect [choose_source $pin_x $pin_y [expr {$mean - $lead - 20.0}]]
}
detailed_placement

# The choice is made again on global routes. Placement wires put the tree
# about 20 ps and the long macro clock nets about 40 ps later than the
# extracted layout does, which is more than the PHY's tolerance. Global
# routes still put a macro clock pin about CLOCK_ESTIMATE_BIAS later against
# the registers than extraction, so each lead is aimed that much short.
set bias [expr {double($::env(CLOCK_ESTIMATE_BIAS))}]
for {set round 0} {$round < 3} {incr round} {
    global_route
    estimate_parasitics -global_routing
    set mean [mean_clock_arrival clk slow]
    foreach entry $buffers {
        lassign $entry buffer inst pin pin_x pin_y lead
        set input  [$buffer findITerm A]
        set delay  [expr {[pin_arrival "[$inst getName]/$pin"] - [pin_arrival "[$buffer getName]/A"]}]
        set source [choose_source $pin_x $pin_y [expr {$mean - $lead + $bias - $delay}]]
        if {$source ne [$input getNet]} {
            $input disconnect
            $input connect $source
        }
    }
}
global_route
estimate_parasitics -global_routing
set mean [mean_clock_arrival clk slow]
utl::info FLW 983 [format "mean register clock arrival at SS on global routes %.1f ps" $mean]
foreach entry $buffers {
    lassign $entry buffer inst pin
    set arrival [pin_arrival "[$inst getName]/$pin"]
    utl::info FLW 985 [format "%s/%s at %.1f ps, %.1f ps ahead of the mean on global routes" \
        [$inst getName] $pin $arrival [expr {$mean - $arrival}]]
}
set_dont_touch [get_cells macro_clock_buffer_*]

# ----------------------------------------------------------------------------
#  Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
#  Tree figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
set stream [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
puts $stream [format "%-52s %8.1f" "mean register arrival SS (ps)" $mean]
puts $stream [format "%-52s %8.1f" "mean register arrival FF (ps)" [mean_clock_arrival clk fast]]
foreach entry $buffers {
    lassign $entry buffer inst pin
    set arrival [pin_arrival "[$inst getName]/$pin"]
    puts $stream [format "%-52s %8.1f ahead" "[$inst getName]/$pin" [expr {$mean - $arrival}]]
}
close $stream
report_clock_skew > $::env(REPORTS_DIR)/4_clock_skew.rpt
