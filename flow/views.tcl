# ============================================================================
#  views.tcl   Hand-off LEF, Liberty and SDC of the layout
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(LAYER_PARASITICS_FILE)

set kind   $::env(VIEW_KIND)
set output $::env(VIEW_OUT)

# ----------------------------------------------------------------------------
#  LEF abstract
# ----------------------------------------------------------------------------

if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
    exit
}

# ----------------------------------------------------------------------------
#  Constraints
# ----------------------------------------------------------------------------

# The driving cells name the slow library, and the timing model would count
# them into every arc, so the Liberty views are read from a copy without them.
set sdc $::env(VIEW_SDC)
if {$kind eq "liberty"} {
    set stream [open $sdc]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set kept {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend kept $line
        }
    }
    set sdc [file rootname $output]_driverless.sdc
    set stream [open $sdc w]
    puts $stream [join $kept "\n"]
    close $stream
}

# The port budgets are taken against the extracted tree, and the SPEF is
# read once more because loads set by the SDC need it.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# ----------------------------------------------------------------------------
#  Views
# ----------------------------------------------------------------------------

if {$kind eq "sdc"} {
    write_sdc -no_timestamp $output
} elseif {$kind eq "liberty"} {
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name wdp $output
    file delete $sdc
} else {
    utl::error FLW 990 "unknown view kind $kind"
}
