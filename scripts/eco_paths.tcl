# ============================================================================
#  eco_paths.tcl   New paths of the release 2.2 ECO at one corner
# ============================================================================

source [file join [file dirname [info script]] extracted_layout.tcl]
source $::env(WDP_ROOT)/flow/clock_taps.tcl

set block  [ord::get_db_block]
set corner $::env(PATHS_CORNER)

# Ends that the patch drives
set ends {}
foreach name [regexp -all -inline {\S+} $::env(PATHS_FLOPS)] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
    if {[llength $pin] != 1} {
        puts "eco_paths: FAIL no D pin on $name"
        exit 1
    }
    lappend ends $pin
}

puts [format "corner %s" $corner]
puts [format "%-42s %9s %9s  %s" register setup hold "start of the setup path"]
foreach pin $ends {
    set setup [find_timing_paths -to $pin -path_delay max]
    set hold  [find_timing_paths -to $pin -path_delay min]
    if {$setup eq "" || $hold eq ""} {
        puts "eco_paths: FAIL no timed path to [get_full_name $pin]"
        exit 1
    }
    puts [format "%-42s %9.1f %9.1f  %s" [get_full_name [get_property $pin instance]] \
        [get_property $setup slack] [get_property $hold slack] \
        [get_full_name [get_property $setup startpoint]]]
}

# Tree arrival of the spare flops against the mean register arrival
set mean [mean_register_arrival $block]
puts [format "mean register arrival %.1f ps" $mean]
foreach name [regexp -all -inline {\S+} $::env(PATHS_SPARE_FLOPS)] {
    set arrival [pin_arrival [string map {[ \\[ ] \\]} $name]/CLK]
    puts [format "%-42s arrival %7.1f ps  %+6.1f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
}

foreach pin $ends {
    report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1
}
