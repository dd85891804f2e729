# ============================================================================
#  class_paths.tcl   Worst setup path of each path class
# ============================================================================

source [file join [file dirname [info script]] extracted_layout.tcl]
set out $::env(PATHS_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
#  Classes
# ----------------------------------------------------------------------------

set registers_in_ram [get_pins -quiet -of_objects [get_cells -hierarchical *u_ram] -filter "direction == input"]
set classes [list \
    merge_decisions   [list -to [get_pins u_channel*.u_merge.uncorrectable_fixed_q*/D]] \
    merge_correction  [list -to [get_pins u_channel*.u_merge.new_fixed_q*/D]] \
    merge_encode      [list -to [get_pins u_channel*.u_merge.merged*_q*/D]] \
    ingress           [list -to [get_pins u_channel*.u_ingress.*/D]] \
    queue             [list -to [get_pins u_channel*.u_queue.*/D]] \
    queue_gates       [list -to [get_pins u_channel*.u_queue.*/ENA]] \
    read_tracker      [list -to [get_pins u_channel*.u_read_tracker.*/D]] \
    tracker_gates     [list -to [get_pins u_channel*.u_read_tracker.*/ENA]] \
    transcode         [list -to [get_pins u_channel*.u_transcode.*/D]] \
    read_return       [list -to [get_pins u_channel*.u_read_return.*/D]] \
    register_port     [list -to [get_pins u_regs.*/D]] \
    phy_write         [list -to [get_pins u_phy*/dfi_wr*]] \
    phy_read          [list -from [get_pins u_phy*/dfi_rd*]] \
    sram_inputs       [list -to $registers_in_ram] \
    sram_read         [list -from [get_cells -hierarchical *u_ram]] \
    north_inputs      [list -from [get_ports ch*]] \
    north_outputs     [list -to [get_ports ch*]] \
    west_inputs       [list -from [get_ports {reg_* scan_* rst_n}]] \
    west_outputs      [list -to [get_ports {reg_* scan_*}]] \
]

# ----------------------------------------------------------------------------
#  Worst path of each
# ----------------------------------------------------------------------------

# Each report is written in full, and the figures below are read from it:
# slack, cells on the data path after the launching register or port, data
# delay from the launch clock pin or the port, the launch and capture clock
# arrivals as timed, and the clock reconvergence pessimism returned.
proc figure {text pattern} {
    if {[regexp -line $pattern $text -> value]} {
        return $value
    }
    return "-"
}

puts [format "%-18s %8s %6s %8s %8s %8s %6s  %s" class slack cells data launch capture crpr endpoint]
set found 0
foreach {name arguments} $classes {
    set file $out/$name.rpt
    report_checks -path_delay max -group_path_count 1 {*}$arguments -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        puts "class_paths: FAIL no path for $name"
        continue
    }
    incr found
    set slack [figure $text {^\s*(-?[0-9.]+)\s+slack}]
    set crpr [figure $text {^\s*(-?[0-9.]+)\s+[0-9.-]+\s+clock reconvergence pessimism}]
    set endpoint [figure $text {^Endpoint: (\S+)}]

    # Arrival at the first clock pin of the data path and at the capture pin
    set lines [split $text "\n"]
    set launch "-"
    set capture "-"
    set data_start ""
    set data_end ""
    set cells -1
    set in_data 0
    set after_required 0
    foreach line $lines {
        if {[regexp {data arrival time} $line]} {
            set in_data 0
            set after_required 1
        }
        if {[regexp {^\s*(?:[0-9.]+\s+){0,3}(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/(CLK|rclk|clk)\s} $line -> delay time pin]} {
            if {$after_required} {
                set capture $time
            } elseif {$launch eq "-"} {
                set launch $time
                set in_data 1
                set data_start $time
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay time]} {
            set data_start $time
            set in_data 1
            set cells 0
            continue
        }
        if {$in_data && [regexp {^\s*(?:[0-9.]+\s+){0,3}(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
            set data_end $time
            if {[regexp {^\s*[0-9]+\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+\S+/\S+ \(} $line]} {
                incr cells
            }
        }
    }
    set data "-"
    if {$data_start ne "" && $data_end ne ""} {
        set data [format "%.1f" [expr {$data_end - $data_start}]]
    }
    puts [format "%-18s %8s %6d %8s %8s %8s %6s  %s" $name $slack $cells $data $launch $capture $crpr $endpoint]
}
if {$found < [expr {[llength $classes] / 2}]} {
    puts "class_paths: FAIL [expr {[llength $classes] / 2 - $found}] classes without a path"
    exit 1
}
puts "class_paths: $found classes"
