# ============================================================================
#  power_periods.tcl   Workload power of the final layout at two periods
# ============================================================================

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_DB)
source $::env(POWER_LAYER_RC)
set ::env(SCAN_EN) 0
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
#  Workload activity
# ----------------------------------------------------------------------------

# The activity is that of sign-off's power check: transitions per second and
# duty for each pin, from the workload run at POWER_WORKLOAD_PS. It is set
# per clock cycle here, so each period runs the same workload cycle for
# cycle.
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set activity([subst -nocommands -novariables $name]) [list $rate $duty]
    }
}
close $stream
if {[array size activity] == 0} {
    utl::error FLW 996 "no pin activity in $::env(POWER_ACTIVITY)"
}

# The file names a pin by its instance and pin joined with a dot. The
# activity is set again under each clock, because the timer may turn it
# into a density when it is set.
proc annotate {names period} {
    upvar 1 $names activity
    set annotated 0
    foreach pin [get_pins -hierarchical *] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            lassign $activity($name) rate duty
            set_power_activity -pins $pin -activity [expr {$rate * $period}] -duty $duty
            incr annotated
        }
    }
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[info exists activity($name)]} {
            lassign $activity($name) rate duty
            set_power_activity -input_ports $port -activity [expr {$rate * $period}] -duty $duty
            incr annotated
        }
    }
    return $annotated
}

# ----------------------------------------------------------------------------
#  Power at each period
# ----------------------------------------------------------------------------

set workload_period [expr {$::env(POWER_WORKLOAD_PS) * 1e-12}]
foreach period $::env(POWER_PERIODS_PS) {
    create_clock -name clk -period $period [get_ports clk]
    set_propagated_clock [all_clocks]
    set annotated [annotate activity $workload_period]
    if {$annotated == 0} {
        utl::error FLW 997 "no pin of the layout takes an activity from $::env(POWER_ACTIVITY)"
    }
    puts "power_periods: period $period ps, $annotated of [array size activity] pins annotated"
    report_power
}
