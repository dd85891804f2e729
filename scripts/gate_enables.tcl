# ============================================================================
#  gate_enables.tcl   Enable setup of the register-file clock gates
# ============================================================================

source [file join [file dirname [info script]] extracted_layout.tcl]

# ----------------------------------------------------------------------------
#  Gates
# ----------------------------------------------------------------------------

# Each gate's enable is timed against the gate's own clock arrival, and the
# register file's enable pin of the same port beside it for comparison.
set rows {}
set faults 0
foreach gate [get_cells -hierarchical *.u_sram.u_*_gate.u_icg] {
    set name [get_full_name $gate]
    set enable [get_pins $name/ENA]
    set path [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {[llength $path] != 1} {
        puts "gate_enables: FAIL no setup path to $name/ENA"
        incr faults
        continue
    }
    set ram [string map {u_read_gate.u_icg u_ram u_write_gate.u_icg u_ram} $name]
    set pin [expr {[string match *u_read_gate* $name] ? "ren_in" : "wen_in"}]
    set ram_path [find_timing_paths -to [get_pins $ram/$pin] -path_delay max -group_path_count 1]
    lappend rows [list [get_property $path slack] $name \
        [get_property [get_pins $name/CLK] arrival_max_rise] \
        [get_property [lindex $ram_path 0] slack]]
}
if {[llength $rows] != 36} {
    puts "gate_enables: FAIL [llength $rows] register-file clock gates timed, 36 expected"
    incr faults
}

puts [format "%-62s %9s %9s %9s" "clock gate" "ENA (ps)" "CLK (ps)" "pin (ps)"]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name arrival ram_slack
    puts [format "%-62s %+9.1f %9.1f %+9.1f" $name $slack $arrival $ram_slack]
    if {$slack < 0.0} {
        incr faults
    }
}
if {$faults > 0} {
    puts "gate_enables: FAIL"
    exit 1
}
puts "gate_enables: PASS"
