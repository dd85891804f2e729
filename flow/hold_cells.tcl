# ============================================================================
#  hold_cells.tcl   Cells that each hold repair adds, and the setup they leave
# ============================================================================

# Hold repair names the cells it adds hold<N>. Each repair of a stage is
# recorded with its mode: the hold cells before and after it give the cells
# it added. At the end of the stage, before its database is written, the
# functional setup of the ends that those cells drive is timed, with the
# functional constraints loaded, and written one line a repair to
# REPORTS_DIR/STAGE_hold_cells.rpt with the worst ends below it. A repair
# in the shift mode sees the functional paths at a 10 ns clock, so its cells
# are judged here at the functional clock.

proc hold_cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# Records the hold cells added since BEFORE, a dict from hold_cell_names, as
# the repair LABEL in MODE.
proc hold_cells_added {label mode before} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match hold* $name] && ![dict exists $before $name]} {
            lappend added $name
        }
    }
    lappend ::hold_repairs [list $label $mode $added]
    utl::info FLW 964 "$label ($mode): [llength $added] hold cells added"
}

# Runs one hold repair command and records what it added.
proc hold_repair_recorded {label mode args} {
    set before [hold_cell_names]
    uplevel 1 $args
    hold_cells_added $label $mode $before
}

# Writes the report of every recorded repair of STAGE. The caller has the
# functional constraints and the stage's parasitics loaded.
proc report_hold_cells {stage} {
    if {![info exists ::hold_repairs]} {
        utl::error FLW 965 "no hold repair of stage $stage was recorded"
    }
    set block [ord::get_db_block]
    # The setup margin of the repairs before routing; the finish stage has
    # no setting of its own.
    set margin 10
    set stream [open $::env(REPORTS_DIR)/${stage}_hold_cells.rpt w]
    puts $stream "# Hold cells added by each repair of stage $stage, and the functional setup"
    puts $stream "# slack (ps, worst loaded corner) of the ends that they drive, timed at the"
    puts $stream "# end of the stage under the functional constraints."
    puts $stream [format "%-40s %-6s %6s %6s %6s %10s  %s" repair mode added kept ends "worst" "worst end"]
    foreach repair $::hold_repairs {
        lassign $repair label mode names
        set kept 0
        set ends [dict create]
        foreach name $names {
            if {[$block findInst $name] eq "NULL"} {
                continue
            }
            incr kept
            foreach pin [get_fanout -from [get_pins "$name/Y"] -endpoints_only -flat] {
                dict set ends [get_full_name $pin] $pin
            }
        }
        set timed {}
        dict for {end pin} $ends {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack]} {
                lappend timed [list $end $slack]
            }
        }
        set timed [lsort -real -index 1 $timed]
        if {[llength $timed] > 0} {
            lassign [lindex $timed 0] worst_end worst
            set worst [format "%.1f" $worst]
        } else {
            set worst_end "-"
            set worst "-"
        }
        puts $stream [format "%-40s %-6s %6d %6d %6d %10s  %s" $label $mode [llength $names] $kept \
            [dict size $ends] $worst $worst_end]
        set below 0
        foreach entry $timed {
            lassign $entry end slack
            if {$slack >= $margin} {
                break
            }
            incr below
            if {$below <= 10} {
                puts $stream [format "    %-70s %8.1f" $end $slack]
            }
        }
        if {$below > 10} {
            puts $stream "    and [expr {$below - 10}] more ends below the $margin ps setup margin"
        }
        utl::info FLW 966 "$label ($mode): [llength $names] hold cells added, $kept kept, [dict size $ends] ends, worst functional setup slack $worst ps, $below ends below $margin ps"
    }
    close $stream
}
