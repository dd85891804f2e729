# ============================================================================
#  metal_eco.tcl   Spare-cell change on a routed layout, metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
source $::env(LAYER_PARASITICS_FILE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_0_metal_eco.rpt w]

proc note {text} {
    puts $::report $text
    puts $text
}

# ----------------------------------------------------------------------------
#  Routing setup of the flow
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Every netlist change from here on is routed by the incremental global
# route.
global_route -start_incremental

# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

# Spare cells and their tie nets are held dont_touch. A pin leaves its net
# for the patch's net, and both nets are routed again.
set changed {}
set used 0
set moved 0
set patch [open $::env(METAL_ECO_PATCH)]
while {[gets $patch line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
        use {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} {
                utl::error FLW 990 "no spare cell [lindex $fields 1]"
            }
            $inst setDoNotTouch 0
            incr used
        }
        connect {
            lassign $fields - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                utl::error FLW 991 "no instance $inst_name"
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                utl::error FLW 992 "no pin $pin_name on $inst_name"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                set held [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $held
                lappend changed $old
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
            $iterm connect $net
            lappend changed $net
            incr moved
        }
        reroute {
            set net [$block findNet [lindex $fields 1]]
            if {$net eq "NULL"} {
                utl::error FLW 994 "no net [lindex $fields 1]"
            }
            lappend changed $net
        }
        default {
            utl::error FLW 993 "patch line not understood: $line"
        }
    }
}
close $patch
note "Spare cells used: $used, pins moved: $moved"

# ----------------------------------------------------------------------------
#  Incremental routing
# ----------------------------------------------------------------------------

# The nets whose pins changed lose their wires and are routed again. No
# cell moved, so fill and taps stay where they are.
set rerouted [lsort -unique $changed]
note "Nets routed again: [llength $rerouted]"
foreach net $rerouted {
    note "  [$net getName]"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_metal_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_metal_eco_drc.rpt -verbose 1
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_0_metal_eco_antennas.rpt
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
