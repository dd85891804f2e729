# ============================================================================
#  path_clocks.tcl   Clock arrivals at both ends of the worst paths
# ============================================================================

source [file join [file dirname [info script]] extracted_layout.tcl]

set block [ord::get_db_block]
set count $::env(PATHS_COUNT)

# ----------------------------------------------------------------------------
#  Worst paths, one an endpoint
# ----------------------------------------------------------------------------

# Hold buffers (named hold* by the repair) that a setup path passes, with
# the delay that they add to it
proc hold_delay {path} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set arrival [get_property $point arrival]
        set name [get_full_name [get_property $point pin]]
        if {$previous ne "" && [string match hold*/Y $name]} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $delay
}

set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend rows [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [hold_delay $path]]
}
if {[llength $rows] == 0} {
    puts "path_clocks: FAIL no paths found"
    exit 1
}

# ----------------------------------------------------------------------------
#  Clock of each end
# ----------------------------------------------------------------------------

# The cell that taps the tree for a register: the clock gate above it, or
# else the buffer that drives its clock pin
proc clock_tap {pin_name} {
    set inst [$::block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
        return port
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return macro
    }
    set net [$clock getNet]
    set first ""
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {$first eq ""} {
            set first [$driver getName]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return "gate [$driver getName]"
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return "leaf $first"
}

# Arrivals without derates: late at the launch, early at the capture
unset_timing_derate
proc clock_arrival {pin_name side} {
    set inst [file dirname $pin_name]
    if {[catch {get_pins $inst/CLK} pin] || [llength $pin] != 1} {
        return "-"
    }
    return [format "%.1f" [get_property $pin arrival_${side}_rise]]
}

puts [format "%-8s %-9s %-9s %-6s %s" slack launch capture hold "start / end (tap)"]
foreach row $rows {
    lassign $row slack start end hold
    puts [format "%-8.1f %-9s %-9s %-6.1f %s (%s)" $slack [clock_arrival $start max] [clock_arrival $end min] \
        $hold $start [clock_tap $start]]
    puts [format "%-35s %s (%s)" "" $end [clock_tap $end]]
}
set carrying 0
set total 0.0
foreach row $rows {
    if {[lindex $row 3] > 0.0} {
        incr carrying
        set total [expr {$total + [lindex $row 3]}]
    }
}
puts [format "path_clocks: %d of %d paths pass hold buffers, %.1f ps in all" $carrying [llength $rows] $total]
