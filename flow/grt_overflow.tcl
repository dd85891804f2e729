# ============================================================================
#  grt_overflow.tcl   Global route of the tree stage's layout, by GCell
# ============================================================================

# The first global route of the global-route stage is repeated on the same
# database, hooks and arguments. Nothing is written back to the results,
# and every file goes to GRT_OVERFLOW_DIR.
set out_dir      $::env(GRT_OVERFLOW_DIR)
set lowest_name  $::env(MIN_ROUTING_LAYER)
set highest_name $::env(MAX_ROUTING_LAYER)

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc

source_step_tcl PRE GLOBAL_ROUTE

set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args

log_cmd global_route -congestion_report_file $out_dir/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# ----------------------------------------------------------------------------
#  GCell usage
# ----------------------------------------------------------------------------

# One line a routing layer and GCell whose usage is above its capacity,
# after the die, the grid lines and the macros, all in database units
set block  [ord::get_db_block]
set grid   [$block getGCellGrid]
set die    [$block getDieArea]
set stream [open $out_dir/gcells.txt w]

puts $stream "dbu [$block getDbUnitsPerMicron]"
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "grid_x [$grid getGridX]"
puts $stream "grid_y [$grid getGridY]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $stream "macro [$inst getName] [[$inst getMaster] getName]\
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
set tech    [ord::get_db_tech]
set lowest  [[$tech findLayer $lowest_name] getRoutingLevel]
set highest [[$tech findLayer $highest_name] getRoutingLevel]
set layers  {}
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

foreach layer $layers {
    set direction [string tolower [$layer getDirection]]
    set overflow  0
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $rows} {incr y} {
            set capacity [expr {int([$grid getCapacity $layer $x $y])}]
            set usage    [expr {int([$grid getUsage $layer $x $y])}]
            if {$usage > $capacity} {
                puts $stream "gcell [$layer getName] $direction $x $y $capacity $usage"
                incr overflow [expr {$usage - $capacity}]
            }
        }
    }
    puts $stream "layer [$layer getName] $direction $overflow"
}
close $stream

utl::info FLW 987 "GCell usage written to $out_dir/gcells.txt"
