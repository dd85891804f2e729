# ============================================================================
#  check_liberty.tcl   Block timing model against the flat layout
# ============================================================================

set step   $::env(LIBERTY_STEP)
set corner $::env(LIBERTY_CORNER)
set work   $::env(LIBERTY_WORK)
set top    wdp
set faults {}
set notes  {}

proc fail {message} {
    lappend ::faults $message
}

proc note {label value} {
    lappend ::notes [format "%-46s %s" $label $value]
}

proc verdict {} {
    foreach line $::notes {
        puts $line
    }
    foreach fault $::faults {
        puts "FAIL $fault"
    }
    if {[llength $::faults] > 0} {
        puts "check_liberty: $::step $::corner: [llength $::faults] rules failed"
        exit 1
    }
    puts "check_liberty: $::step $::corner: all rules hold"
    exit 0
}

proc need {path what} {
    if {$path eq "" || ![file readable $path]} {
        fail "$what '$path' is missing"
        verdict
    }
}

proc read_file {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc number {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc port_group {name} {
    if {[regexp {^ch[01]_} $name]} {
        return north
    }
    if {[regexp {^phy[01]_} $name]} {
        return south
    }
    if {[regexp {^(clk|rst_n|reg_.*|scan_.*)$} $name]} {
        return west
    }
    return ""
}

# Setup and hold slack of every port, INF where no path is timed
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[port_group $name] eq ""} {
            continue
        }
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

need $::env(LIBERTY_SDC) "hand-off SDC"
foreach lib $::env(LIBERTY_LIBS) {
    need $lib Liberty
    read_liberty $lib
}
set sdc_text [read_file $::env(LIBERTY_SDC)]

# ============================================================================
#  Flat layout
# ============================================================================

if {$step eq "flat"} {
    set spef $::env(LIBERTY_SPEF)
    need $::env(LIBERTY_DB) "layout database"
    need $spef SPEF
    need $::env(LIBERTY_LAYER_RC) "wire values"
    read_db $::env(LIBERTY_DB)
    source $::env(LIBERTY_LAYER_RC)

    # The SDC's loads are timed only after the SPEF is read again.
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(LIBERTY_SDC)
    read_spef $spef

    # ------------------------------------------------------------------------
    #  Reference pins of the port budgets
    # ------------------------------------------------------------------------

    set references {}
    foreach {whole name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
        dict set references $name {}
    }
    if {[dict size $references] == 0} {
        fail "the SDC sets no port delay against a reference pin"
    }
    foreach name [dict keys $references] {
        if {[catch {get_pins $name} pin] || [llength $pin] != 1} {
            fail "reference pin $name is not in the layout"
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![number $early] || ![number $late]} {
            fail "reference pin $name has no clock arrival"
            continue
        }
        dict set references $name [list $early $late]
        note "reference pin, early and late (ps)" [format "%s %.3f %.3f" $name $early $late]
    }

    # ------------------------------------------------------------------------
    #  Port slacks
    # ------------------------------------------------------------------------

    # The layout credits the tree that a launching register shares with the
    # reference register (CRPR). The model cannot carry that credit, so the
    # comparison takes the slacks without it, and the credit is kept beside.
    set with_crpr [port_slacks]
    set ::sta_crpr_enabled 0
    set without_crpr [port_slacks]
    set ::sta_crpr_enabled 1

    # ------------------------------------------------------------------------
    #  Clock tree
    # ------------------------------------------------------------------------

    set roots [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
    if {[llength $roots] != 1} {
        fail "clk drives [llength $roots] pins, not the one root of a built tree"
        verdict
    }
    set root [lindex $roots 0]
    note "clock tree root" [get_full_name $root]

    source /opt/signoff/sdc.tcl
    set mean [mean_clock_arrival clk]
    set root_middle [expr {([get_property $root arrival_min_rise] + [get_property $root arrival_max_rise]) / 2.0}]
    set mean [expr {$mean - $root_middle}]
    note "mean register clock arrival from clk (ps)" [format "%.3f" $mean]

    # The model's clock tree paths are written without the derates, and a
    # macro's own clock tree path is added at its clock pin.
    unset_timing_derate
    set macro_insertion {}
    foreach lib $::env(LIBERTY_LIBS) {
        if {[file extension $lib] eq ".gz"} {
            continue
        }
        set text [read_file $lib]
        if {[string first clock_tree_path $text] < 0} {
            continue
        }
        if {![regexp {\ycell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
            fail "no cell in $lib"
            continue
        }
        foreach side {min max} {
            set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.]+)"} $side]
            if {![regexp $pattern $text -> value]} {
                fail "$lib has a clock tree path that is not a scalar rise value"
                set value 0.0
            }
            dict set macro_insertion $cell $side $value
        }
    }

    set root_early [get_property $root arrival_min_rise]
    set root_late  [get_property $root arrival_max_rise]
    set earliest {1e9 none}
    set latest   {-1e9 none}
    foreach pin [all_registers -clock_pins] {
        # Spare flops have their clock tied low and no arrival.
        if {[string match spare_* [get_full_name $pin]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![number $early] || ![number $late]} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $macro_insertion $cell]} {
            set early [expr {$early + [dict get $macro_insertion $cell min]}]
            set late  [expr {$late + [dict get $macro_insertion $cell max]}]
        }
        if {$early - $root_early < [lindex $earliest 0]} {
            set earliest [list [expr {$early - $root_early}] [get_full_name $pin]]
        }
        if {$late - $root_late > [lindex $latest 0]} {
            set latest [list [expr {$late - $root_late}] [get_full_name $pin]]
        }
    }
    set slew_early [get_property [get_ports clk] slew_min_rise]
    set slew_late  [get_property [get_ports clk] slew_max_rise]
    note "earliest clock sink, no derate (ps)" [format "%.3f %s" {*}$earliest]
    note "latest clock sink, no derate (ps)" [format "%.3f %s" {*}$latest]
    note "clk transition, early and late (ps)" [format "%.3f %.3f" $slew_early $slew_late]

    # ------------------------------------------------------------------------
    #  Results for the model step
    # ------------------------------------------------------------------------

    set timed 0
    dict for {name slacks} $without_crpr {
        if {[number [lindex $slacks 0]] || [number [lindex $slacks 1]]} {
            incr timed
        }
    }
    note "ports with a timed path" $timed
    if {$timed == 0} {
        fail "no port has a timed path"
    }
    if {[llength $::faults] == 0} {
        set output [file join $work flat_$corner.txt]
        set stream [open $output.partial w]
        puts $stream "# Flat timing of $top, written by check_liberty.tcl (ps)"
        puts $stream [list corner $corner]
        dict for {name arrivals} $references {
            puts $stream [list reference $name {*}$arrivals]
        }
        puts $stream [list mean_arrival $mean]
        puts $stream [list clock_slew $slew_early $slew_late]
        puts $stream [list latency_min {*}$earliest]
        puts $stream [list latency_max {*}$latest]
        dict for {name slacks} $without_crpr {
            puts $stream [list port $name {*}$slacks {*}[dict get $with_crpr $name]]
        }
        close $stream
        file rename -force $output.partial $output
    }
    verdict
}

if {$step ne "model"} {
    fail "unknown step '$step'"
    verdict
}

# ============================================================================
#  Model in a wrapper
# ============================================================================

set tolerance $::env(LIBERTY_TOLERANCE)
set model     $::env(LIBERTY_MODEL)
need $model "timing model"
need $::env(LIBERTY_NETLIST) netlist
need $::env(LIBERTY_FLAT) "flat results"
if {![number $tolerance]} {
    fail "tolerance '$tolerance' is not a number"
    verdict
}
read_liberty $model
if {[llength [get_lib_cells -quiet */$top]] != 1} {
    fail "$model holds no cell $top"
    verdict
}

# ----------------------------------------------------------------------------
#  Flat results
# ----------------------------------------------------------------------------

set flat {}
set references {}
foreach line [split [read_file $::env(LIBERTY_FLAT)] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set rest [lrange $line 1 end]
    switch -- [lindex $line 0] {
        corner       { set flat_corner [lindex $rest 0] }
        reference    { dict set references [lindex $rest 0] [lrange $rest 1 2] }
        mean_arrival { set flat_mean [lindex $rest 0] }
        clock_slew   { lassign $rest slew_early slew_late }
        latency_min  { lassign $rest flat_min flat_min_pin }
        latency_max  { lassign $rest flat_max flat_max_pin }
        port         { dict set flat [lindex $rest 0] [lrange $rest 1 4] }
        default      { fail "flat results line not understood: $line" }
    }
}
foreach name {flat_corner flat_mean slew_early flat_min flat_max} {
    if {![info exists $name]} {
        fail "flat results $::env(LIBERTY_FLAT) lack $name"
    }
}
if {[info exists flat_corner] && $flat_corner ne $corner} {
    fail "flat results $::env(LIBERTY_FLAT) are of corner $flat_corner, not $corner"
}
if {[dict size $flat] == 0 || [dict size $references] == 0} {
    fail "flat results $::env(LIBERTY_FLAT) hold no ports or no reference pin"
}
if {[llength $::faults] > 0} {
    verdict
}

# ----------------------------------------------------------------------------
#  Wrapper netlist
# ----------------------------------------------------------------------------

set netlist [read_file $::env(LIBERTY_NETLIST)]
if {![regexp -indices "\\ymodule\\s+$top\\s*\\((\[^)\]*)\\)\\s*;" $netlist whole header]} {
    fail "$::env(LIBERTY_NETLIST) has no module $top"
    verdict
}
set body [string range $netlist [lindex $whole 1] [string first endmodule $netlist [lindex $whole 1]]]
set names [lmap name [split [string range $netlist {*}$header] ","] {string trim $name}]
set declared {}
foreach {line direction msb lsb listed} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);} $body] {
    foreach name [split $listed ","] {
        dict set declared [string trim $name] [list $direction $msb $lsb]
    }
}
set bits {}
set declarations {}
foreach name $names {
    if {![dict exists $declared $name]} {
        fail "port $name of $top has no declaration"
        continue
    }
    lassign [dict get $declared $name] direction msb lsb
    if {$msb eq ""} {
        dict set bits $name $direction
        lappend declarations "  $direction $name;"
    } else {
        set low  [expr {min($msb, $lsb)}]
        set high [expr {max($msb, $lsb)}]
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set bits "$name\[$bit\]" $direction
        }
        lappend declarations "  $direction \[$msb:$lsb\] $name;"
    }
}
if {[dict size $bits] == 0} {
    fail "module $top has no ports"
    verdict
}

set wrapper [file join $work wrapper_$corner.v]
set stream [open $wrapper w]
puts $stream "// Generated by check_liberty.tcl from $::env(LIBERTY_NETLIST): one $top, every port passed through"
puts $stream "module ${top}_wrapper ([join $names {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  $top u_$top ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${top}_wrapper

# ----------------------------------------------------------------------------
#  Wrapper constraints
# ----------------------------------------------------------------------------

# A budget that counts from a register inside the block counts here from
# the clock edge at the port, moved by the flat layout's arrival at that
# register: early for input -min and output -max, late for the others.
set kept {}
set moved 0
foreach line [split [string map [list "\\\n" " "] $sdc_text] "\n"] {
    if {[regexp {^\s*current_design\M} $line]} {
        continue
    }
    if {[string first "-reference_pin" $line] < 0} {
        lappend kept $line
        continue
    }
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+(-clock \[get_clocks \{\w+\}\])\s+-(min|max)\s+(-add_delay\s+)?-reference_pin \[get_pins \{([^\}]+)\}\]\s+(\[get_ports \{[^\}]+\}\])\s*$} \
              $line -> kind delay clock side add reference ports] || ![dict exists $references $reference]} {
        fail "SDC line not understood: $line"
        continue
    }
    lassign [dict get $references $reference] early late
    if {$kind eq "input"} {
        set delay [expr {$delay + ($side eq "min" ? $early : $late)}]
    } else {
        set delay [expr {$delay - ($side eq "max" ? $early : $late)}]
    }
    lappend kept [format "set_%s_delay %.4f %s -%s %s%s" $kind $delay $clock $side $add $ports]
    incr moved
}
if {$moved == 0} {
    fail "no port delay of the SDC was moved off its reference pin"
}
set wrapper_sdc [file join $work wrapper_$corner.sdc]
set stream [open $wrapper_sdc w]
puts $stream "# Generated by check_liberty.tcl from $::env(LIBERTY_SDC), with reference pins replaced by their flat arrival"
puts $stream [join $kept "\n"]
close $stream
if {[llength $::faults] > 0} {
    verdict
}
read_sdc $wrapper_sdc
note "port delays moved off reference pins" $moved

# ----------------------------------------------------------------------------
#  Pins and arcs
# ----------------------------------------------------------------------------

set instance u_$top
set arcs {}
foreach pin [get_pins $instance/*] {
    dict set arcs [get_property $pin lib_pin_name] 0
}
foreach bit [dict keys $bits] {
    if {![dict exists $arcs $bit]} {
        fail "port $bit of the netlist has no pin in the model"
    }
}
foreach name [dict keys $arcs] {
    if {![dict exists $bits $name]} {
        fail "model pin $name is no port of the netlist"
    }
}

# Arcs of the model join two of its own pins, and the wires to the ports
# are left out.
foreach bit [dict keys $bits] {
    if {$bit eq "clk" || ![dict exists $arcs $bit]} {
        continue
    }
    set pin [get_pins $instance/$bit]
    set count 0
    foreach edge [concat [get_timing_edges -to $pin] [get_timing_edges -from $pin]] {
        if {[string match $instance/* [get_full_name [get_property $edge from_pin]]] &&
            [string match $instance/* [get_full_name [get_property $edge to_pin]]]} {
            incr count
        }
    }
    dict set arcs $bit $count
}

# ----------------------------------------------------------------------------
#  Port by port
# ----------------------------------------------------------------------------

set model_slacks [port_slacks]
set table [open [file join $work ports_$corner.txt] w]
puts $table "# Port slacks of $top at $corner (ps): flat layout without CRPR, model in its wrapper, and the"
puts $table "# layout's CRPR credit. Written by check_liberty.tcl."
puts $table [format "%-22s %-6s %10s %11s %8s %9s %10s %8s %10s %9s" port edge \
    setup_flat setup_model diff hold_flat hold_model diff crpr_setup crpr_hold]
set compared 0
set differences {}
set port_faults {}
set untimed {}
set south_arcs 0
set south_pins 0
set credits {}
foreach bit [lsort -dictionary [dict keys $bits]] {
    set group [port_group $bit]
    if {$group eq "south"} {
        incr south_pins
        if {[dict exists $arcs $bit] && [dict get $arcs $bit] > 0} {
            incr south_arcs
        }
        continue
    }
    if {$bit eq "clk"} {
        continue
    }
    if {$group eq "" || ![dict exists $flat $bit] || ![dict exists $model_slacks $bit]} {
        lappend port_faults "port $bit is missing from the flat or the model timing"
        continue
    }
    lassign [dict get $flat $bit] setup_flat hold_flat setup_crpr hold_crpr
    lassign [dict get $model_slacks $bit] setup_model hold_model
    set flat_timed [expr {[number $setup_flat] || [number $hold_flat]}]
    set model_arcs [expr {[dict exists $arcs $bit] ? [dict get $arcs $bit] : 0}]
    if {$model_arcs == 0} {
        if {$flat_timed} {
            lappend port_faults "$bit has no timing arc in the model, but the layout times it (setup $setup_flat, hold $hold_flat)"
        } else {
            lappend untimed $bit
        }
        continue
    }
    if {!$flat_timed} {
        lappend port_faults "$bit has $model_arcs arcs in the model, but the layout times no path through it"
        continue
    }
    set row [list $bit $group]
    foreach check {setup hold} flat_value [list $setup_flat $hold_flat] model_value [list $setup_model $hold_model] {
        if {[number $flat_value] && [number $model_value]} {
            set diff [expr {$model_value - $flat_value}]
            lappend differences [list [expr {abs($diff)}] $bit $check $flat_value $model_value $diff]
            lappend row [format %.3f $flat_value] [format %.3f $model_value] [format %+.3f $diff]
        } elseif {[number $flat_value] != [number $model_value]} {
            lappend port_faults "$bit: $check slack $flat_value in the layout, $model_value in the model"
            lappend row $flat_value $model_value -
        } else {
            lappend row - - -
        }
    }
    foreach flat_value [list $setup_flat $hold_flat] crpr_value [list $setup_crpr $hold_crpr] {
        if {[number $flat_value] && [number $crpr_value]} {
            lappend row [format %.3f [expr {$crpr_value - $flat_value}]]
            dict lappend credits [dict get $bits $bit] [expr {$crpr_value - $flat_value}]
        } else {
            lappend row -
        }
    }
    puts $table [format "%-22s %-6s %10s %11s %8s %9s %10s %8s %10s %9s" {*}$row]
    incr compared
}
close $table

set differences [lsort -real -decreasing -index 0 $differences]
set beyond {}
foreach entry $differences {
    if {[lindex $entry 0] > $tolerance} {
        lappend beyond $entry
    }
}
note "north and west ports compared" $compared
note "setup and hold pairs compared" [llength $differences]
note "pairs beyond $tolerance ps" [llength $beyond]
if {[llength $differences] > 0} {
    note "largest difference, model minus flat (ps)" [format "%+.3f (%s %s)" [lindex $differences 0 5] \
        [lindex $differences 0 1] [lindex $differences 0 2]]
}
dict for {direction values} $credits {
    note "CRPR credit in the layout, ${direction}s (ps)" [format "%.3f to %.3f" [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
}
note "ports untimed in both, without arcs" "[llength $untimed]: [join $untimed { }]"
note "PHY pins in the model, with arcs" "$south_pins, $south_arcs"
if {$compared == 0} {
    fail "no port was compared"
}
if {$south_pins == 0} {
    fail "the netlist has no phy0_* or phy1_* port"
}

# ----------------------------------------------------------------------------
#  Clock insertion
# ----------------------------------------------------------------------------

# The clock pin's min and max clock tree paths are tables over the clock
# transition, read here from the model's text.
set model_text [read_file $model]
set clock_start [string first {pin("clk")} $model_text]
set clock_end [string first "pin(" $model_text [expr {$clock_start + 1}]]
set clock_text [string range $model_text $clock_start [expr {$clock_end < 0 ? "end" : $clock_end}]]
set insertion {}
foreach side {min max} slew [list $slew_early $slew_late] {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;[^\}]*?cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $side]
    if {$clock_start < 0 || ![regexp $pattern $clock_text -> template values]} {
        fail "the model's clock pin has no ${side}_clock_tree_path rise table"
        continue
    }
    set values [split $values ","]
    if {$template eq "scalar"} {
        dict set insertion $side [lindex $values 0]
        continue
    }
    set pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]*)"} $template]
    if {![regexp $pattern $model_text -> index] || [llength [split $index ","]] != [llength $values]} {
        fail "table $template of the ${side}_clock_tree_path is not one row over the input transition"
        continue
    }
    set index [split $index ","]
    set at [expr {[llength $index] - 2}]
    for {set position 0} {$position < [llength $index] - 2} {incr position} {
        if {$slew < [lindex $index [expr {$position + 1}]]} {
            set at $position
            break
        }
    }
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $values $at]
    set y1 [lindex $values [expr {$at + 1}]]
    dict set insertion $side [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
if {[dict size $insertion] == 2} {
    set model_min [dict get $insertion min]
    set model_max [dict get $insertion max]
    set middle [expr {($model_min + $model_max) / 2.0}]
    note "model clock tree path min, max (ps)" [format "%.3f %.3f" $model_min $model_max]
    note "layout earliest, latest clock sink (ps)" [format "%.3f %.3f" $flat_min $flat_max]
    note "model middle, layout mean register (ps)" [format "%.3f %.3f" $middle $flat_mean]
    if {abs($model_min - $flat_min) > $tolerance} {
        fail [format "min clock tree path %.3f ps, the layout's earliest clock sink %.3f ps (%s)" \
            $model_min $flat_min $flat_min_pin]
    }
    if {abs($model_max - $flat_max) > $tolerance} {
        fail [format "max clock tree path %.3f ps, the layout's latest clock sink %.3f ps (%s)" \
            $model_max $flat_max $flat_max_pin]
    }
    # The range runs from the register files' clock pins, early on purpose,
    # to the latest register, so its middle is reported and not held to the
    # register mean.
}

# ----------------------------------------------------------------------------
#  Summary
# ----------------------------------------------------------------------------

puts "summary $corner"
puts [format "  %-22s %-6s %10s %10s %9s" port check flat model diff]
foreach entry [lrange $differences 0 9] {
    lassign $entry size bit check flat_value model_value diff
    puts [format "  %-22s %-6s %10.3f %10.3f %+9.3f" $bit $check $flat_value $model_value $diff]
}
foreach message [lrange $port_faults 0 19] {
    fail $message
}
if {[llength $port_faults] > 20} {
    fail "[llength $port_faults] port faults in all, listed above up to 20"
}
foreach entry [lrange $beyond 0 19] {
    lassign $entry size bit check flat_value model_value diff
    fail [format "%s %s slack differs by %+.3f ps (layout %.3f, model %.3f)" $bit $check $diff $flat_value $model_value]
}
if {[llength $beyond] > 0} {
    set ports_beyond [lsort -unique [lmap entry $beyond {lindex $entry 1}]]
    fail "[llength $beyond] setup or hold slacks of [llength $ports_beyond] ports differ by more than $tolerance ps"
}
verdict
