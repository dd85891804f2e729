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
#  Tree nets
# ----------------------------------------------------------------------------

source $::env(WDP_ROOT)/flow/clock_taps.tcl
set clock_nets [upright_tree_nets $block]
utl::info FLW 984 "[llength $clock_nets] upright tree nets"

# ----------------------------------------------------------------------------
#  Macro clocks
# ----------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pins, which drives
# the pins or their clock gates. It is fed from the
# tree net whose arrival puts the pins ahead of the mean register arrival by
# the macro's advance: the PHY's internal insertion, and the register
# files' derated hold time. A tree net within 60 um is preferred, and the
# choice is made again once the buffer's own delay has been measured.
set advance(fakeregfile_128x64) $::env(SRAM_CLOCK_ADVANCE)
set advance(fakeregfile_64x64)  $::env(SRAM_CLOCK_ADVANCE)
set advance(phy_dfi_dp)         $::env(PHY_CLOCK_ADVANCE)
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macros [dict create]
set taps   [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst pin tap
    dict lappend macros [$inst getName] $pin
    dict lappend taps [$inst getName] $tap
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
    foreach tap [dict get $taps $name] {
        $tap connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer $inst [lindex $pins 0] $pin_x $pin_y $lead]
    incr index
}
global_connect

# First guess on placement wires, 20 ps through the new buffer
foreach entry $buffers {
    lassign $entry buffer inst pin pin_x pin_y lead
    [$buffer findITerm A] connect [choose_source $::clock_nets $pin_x $pin_y [expr {$mean - $lead - 20.0}]]
}
detailed_placement

# The choice is made again on global routes. Placement wires put the tree
# about 20 ps and the long macro clock nets about 40 ps later than the
# extracted layout does. Global routes still miss the extracted arrival of a
# macro pin by up to 25 ps either way, so each macro is aimed
# MACRO_TAP_MARGIN early here, and the ECO stage adds the delay that brings
# it onto its aim on extracted wires.
set bias [expr {double($::env(CLOCK_ESTIMATE_BIAS)) - double($::env(MACRO_TAP_MARGIN))}]
for {set round 0} {$round < 3} {incr round} {
    global_route
    estimate_parasitics -global_routing
    set mean [mean_clock_arrival clk slow]
    foreach entry $buffers {
        lassign $entry buffer inst pin pin_x pin_y lead
        set input  [$buffer findITerm A]
        set delay  [expr {[pin_arrival "[$inst getName]/$pin"] - [pin_arrival "[$buffer getName]/A"]}]
        set source [choose_source $::clock_nets $pin_x $pin_y [expr {$mean - $lead + $bias - $delay}]]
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

# The delay cells are barred from every earlier step, where repair would
# take them for buffers. Hold repair gets them here: each gives a plain
# buffer's delay or more for less area. No cell is made smaller, because
# hold repair once made a setup buffer with 16 fF of load a delay cell,
# which cost that path 200 ps at SS once routed.
source $::env(WDP_ROOT)/flow/hold_cells.tcl
set ::hold_repairs {}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
estimate_parasitics -placement
hold_repair_recorded "tree: setup and hold repair" func repair_timing_helper -skip_size_down

# The flow holds scan_en at 0, as the functional mode does, so no setup
# repair buffers its paths. Shift paths get their hold repair in the shift
# mode's constraints, and the functional ones are read back afterwards.
read_sdc $::env(WDP_SHIFT_SDC)
hold_repair_recorded "tree: hold repair" shift \
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_size_down -verbose
read_sdc $::env(WDP_FUNC_SDC)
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

# ----------------------------------------------------------------------------
#  Hold cells
# ----------------------------------------------------------------------------

report_hold_cells 4
