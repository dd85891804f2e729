# ============================================================================
#  checks.tcl   Design checks and figures of the placed layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block   [ord::get_db_block]
set reports $::env(CHECK_REPORTS)
set faults  {}
set sdc     $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
#  Self-test faults
# ----------------------------------------------------------------------------

# With CHECK_FAULTS set, one fault of each kind is put into the loaded
# design, never saved, and every check below must report it.
if {[info exists ::env(CHECK_FAULTS)]} {
    set sdc $reports/3_checks_fault.sdc
    file copy -force $::env(CHECK_SDC) $sdc
    set stream [open $sdc a]
    puts $stream "set_false_path -to \[get_ports no_such_port\]"
    close $stream

    set srams {}
    foreach inst [$block getInsts] {
        if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
            lappend srams $inst
        }
    }
    lassign [[lindex $srams 1] getLocation] x y
    [lindex $srams 0] setPlacementStatus PLACED
    [lindex $srams 0] setLocation $x $y
    [lindex $srams 0] setPlacementStatus FIRM

    foreach inst [$block getInsts] {
        set supply [$inst findITerm VDD]
        if {![[$inst getMaster] isBlock] && $supply ne "NULL"} {
            $supply disconnect
            break
        }
    }

    set flop [lindex [get_cells -hierarchical -filter "ref_name =~ SDFH*"] 0]
    set_disable_timing [get_pins -of_objects $flop -filter "direction == input"]
}

# ----------------------------------------------------------------------------
#  Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC is wrapped, so that one that finds nothing is
# counted, and the SDC is read once more on the placed netlist.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command check_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [check_COMMAND {*}$args]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename check_$command $command
}
foreach query $unmatched {
    lappend faults "SDC query matches nothing: $query"
}

# ----------------------------------------------------------------------------
#  Constraint coverage
# ----------------------------------------------------------------------------

# The sign-off configuration names the PHY-side ports as analog ports with
# no timing arcs, and gives the reason there. Only those are let through.
set stream [open $::env(WDP_ROOT)/signoff/wdp_common.toml]
set signoff_text [read $stream]
close $stream
set analog_ports {}
foreach {match names} [regexp -all -inline {\[\[timing\.analog_port\]\]\s*name\s*=\s*\[([^\]]*)\]} $signoff_text] {
    foreach name [split $names ","] {
        lappend analog_ports [string trim $name " \"\t\n"]
    }
}

# The fast corner's RVT library lacks some XOR arcs, and the timer warns of
# them when it first builds its graph. One timing query first keeps those
# warnings in the log and out of the report below.
report_worst_slack -max
check_setup -verbose > $reports/3_check_setup.rpt
set stream [open $reports/3_check_setup.rpt]
set setup_report [read $stream]
close $stream
set heading ""
set listed 0
set waived 0
set spares 0
set lines [split $setup_report "\n"]
lappend lines "Warning: end of report"
foreach line $lines {
    if {[regexp {^Warning: } $line]} {
        if {$heading ne "" && $listed == 0} {
            lappend faults "check_setup: $heading"
        }
        set heading $line
        set listed 0
        continue
    }
    set item [string trim $line]
    if {$item eq ""} {
        continue
    }
    incr listed
    set analog 0
    foreach pattern $analog_ports {
        if {[string match $pattern $item]} {
            set analog 1
        }
    }
    # Spare flops have their clock pin tied low on purpose (flow/spares.tcl).
    if {$analog} {
        incr waived
    } elseif {[regexp {^Warning: There are [0-9]+ unclocked register} $heading] &&
              [regexp {^spare_ch[01]_r[0-9]+_c[0-9]+_flop/CLK$} $item]} {
        incr spares
    } else {
        lappend faults "check_setup: $heading $item"
    }
}
utl::info FLW 962 "check_setup: $waived items on the analog ports [join $analog_ports {, }] let through"
utl::info FLW 963 "check_setup: $spares clock pins of spare flops let through"

# ----------------------------------------------------------------------------
#  Placement and macros
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose -report_file_name $reports/3_check_placement.rpt} message]} {
    lappend faults "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
#  Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    lappend faults "$open_pins supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/3_power_$net.rpt} message]} {
        lappend faults "supply $net is not connected: $message"
    }
}

# ----------------------------------------------------------------------------
#  Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set cells 0
set slvt 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $reports/3_summary.txt w]
puts $summary [format "%-24s %s" "setup WNS (ps)"     [sta::format_time [sta::worst_slack_cmd max] 1]]
puts $summary [format "%-24s %s" "setup TNS (ps)"     [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $summary [format "%-24s %s" "hold WNS (ps)"      [sta::format_time [sta::worst_slack_cmd min] 1]]
puts $summary [format "%-24s %d" "cells"              $cells]
puts $summary [format "%-24s %.1f" "cell area (um2)"  $cell_area]
puts $summary [format "%-24s %.1f" "SLVT share (%)"   [expr {100.0 * $slvt / $cells}]]
close $summary
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/3_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_hold_paths.rpt

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults] > 0} {
    utl::error FLW 960 "[llength $faults] design checks failed"
}
utl::info FLW 961 "design checks passed"
