# ============================================================================
#  cell_classes.tcl   Cell count and area by class of one database
# ============================================================================

read_db $::env(CELL_CLASSES_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
#  Connectivity
# ----------------------------------------------------------------------------

proc is_repeater {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks back through buffers and inverters of any origin to the port or
# output pin that drives the net, given as {port NAME}, {inst INST} or {none}.
proc root_driver {net} {
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {![is_repeater [$driver getMaster]]} {
            return [list inst $driver]
        }
        set net [input_net $driver]
    }
    return {none}
}

# Walks forward through buffers and inverters to the loads that are neither,
# given as {port NAME} or {pin ITERM}.
proc end_loads {net} {
    set loads {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]]} {
                lappend pending [output_net $inst]
            } else {
                lappend loads [list pin $iterm]
            }
        }
    }
    return $loads
}

proc is_macro_pin {iterm} {
    return [regexp {^(fakeregfile_|phy_dfi_dp$)} [[[$iterm getInst] getMaster] getName]]
}

proc is_sram_pin {iterm} {
    return [string match fakeregfile_* [[[$iterm getInst] getMaster] getName]]
}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# ----------------------------------------------------------------------------
#  Reset flops
# ----------------------------------------------------------------------------

# The synchroniser chain is found from rst_n by the D pins it reaches, so a
# renamed reset register is still counted. A flop that reaches a port (the
# queue's issue_ready) is a functional register and ends the walk.
set reset_flops [dict create]
set rst_n [$block findBTerm rst_n]
if {$rst_n eq "NULL" || [$rst_n getNet] eq "NULL"} {
    error "no rst_n port in $::env(CELL_CLASSES_DB)"
}
set pending [list [$rst_n getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [end_loads $net] {
        lassign $load kind iterm
        if {$kind ne "pin"} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_flop [$inst getMaster]] || [[$iterm getMTerm] getName] ne "D" ||
            [dict exists $reset_flops $inst]} {
            continue
        }
        set output [output_net $inst]
        if {"port" in [lmap load [end_loads $output] {lindex $load 0}]} {
            continue
        }
        dict set reset_flops $inst 1
        lappend pending $output
    }
}
puts "reset synchroniser flops: [lsort [lmap inst [dict keys $reset_flops] {$inst getName}]]"

# ----------------------------------------------------------------------------
#  Net groups of inserted cells
# ----------------------------------------------------------------------------

# Design or setup repair buffer, by the net it buffers
proc repair_group {inst} {
    set root  [root_driver [input_net $inst]]
    set loads [end_loads [output_net $inst]]
    lassign $root kind driver

    # scan_en and rst_n by their port, the reset fan-out by its flops
    if {$kind eq "port" && $driver eq "scan_en"} {
        return scan_en
    }
    if {($kind eq "port" && $driver eq "rst_n") ||
        ($kind eq "inst" && [dict exists $::reset_flops $driver])} {
        return reset
    }

    # North bus port at either end
    if {$kind eq "port" && [regexp {^ch[01]_} $driver]} {
        return north
    }
    foreach load $loads {
        if {[lindex $load 0] eq "port" && [regexp {^ch[01]_} [lindex $load 1]]} {
            return north
        }
    }

    # Register file pin at either end
    if {$kind eq "inst" && [string match fakeregfile_* [[$driver getMaster] getName]]} {
        return sram
    }
    foreach load $loads {
        if {[lindex $load 0] eq "pin" && [is_sram_pin [lindex $load 1]]} {
            return sram
        }
    }
    return other
}

# Hold buffer, by the path it delays
proc hold_group {inst} {
    set loads [end_loads [output_net $inst]]

    # A scan input among the loads, even behind a port
    foreach load $loads {
        lassign $load kind iterm
        if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SI" &&
            [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return scan_shift
        }
    }

    # Fed from an input port
    if {[lindex [root_driver [input_net $inst]] 0] eq "port"} {
        return input_port
    }

    # Register file or PHY input among the loads
    foreach load $loads {
        lassign $load kind iterm
        if {$kind eq "pin" && [is_macro_pin $iterm]} {
            return macro_pin
        }
    }

    # Output port among the loads
    foreach load $loads {
        if {[lindex $load 0] eq "port"} {
            return output_port
        }
    }
    return register
}

# ----------------------------------------------------------------------------
#  Classes
# ----------------------------------------------------------------------------

# The first rule that matches decides.
proc cell_class {inst} {
    set master [$inst getMaster]
    set type   [$master getType]
    set cell   [$master getName]
    set name   [$inst getName]

    # Macros, by their master's class
    if {[$master isBlock]} {
        return macro
    }

    # Decaps are placed by the fill step, so they share its name and class
    if {[string match DECAP* $cell]} {
        return decap
    }
    if {$type eq "CORE_SPACER"} {
        return filler
    }

    # Taps and end caps share one master, so the tap step's names tell them apart
    if {[string match ENDCAP* $type] || [string match PHY_EDGE_ROW_* $name]} {
        return end_cap
    }
    if {$type eq "CORE_WELLTAP"} {
        return tap
    }

    # Tie cells, by master class
    if {$type eq "CORE_TIEHIGH" || $type eq "CORE_TIELOW"} {
        return tie
    }

    # Spare cells, by name
    if {[string match spare_* $name]} {
        return spare
    }

    # Clock gates before flops, because they are sequential too
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {[is_flop $master]} {
        if {[string match SDFH* $cell]} {
            return scan_flop
        }
        return other_flop
    }

    # Clock tree, from the tree builder and the macro clock hook
    if {[string match macro_clock_buffer_* $name]} {
        return macro_clock_buffer
    }
    if {[regexp {^(clkbuf_|clkload)} $name]} {
        return clock_tree
    }

    # Hold buffers of every stage, by the path they delay
    if {[string match hold* $name]} {
        return hold.[hold_group $inst]
    }

    # Design repair, by the net it buffers
    if {[regexp {^(input|output|wire|load_slew|max_length|max_cap|fanout)[0-9]} $name]} {
        return repair.[repair_group $inst]
    }

    # Setup repair buffers, by the net they buffer like design repair. Split
    # loads are a setup move in the resizer, so they are counted here.
    if {[regexp {^(rebuffer|split)[0-9]} $name]} {
        return setup.[repair_group $inst]
    }
    if {[regexp {^remap[0-9]} $name]} {
        return setup.rebuilt
    }

    # Scan-out port buffers of the stitch hook
    if {[string match scan_out_buffer_* $name]} {
        return scan_out_buffer
    }

    # Synthesis names its cells _<n>_ at every level
    if {[regexp {(^|\.)_[0-9]+_$} $name]} {
        return logic
    }

    # The rest is listed by its name prefix, hierarchy and index removed
    regsub {^.*[^\\]\.} $name {} leaf
    regsub {[0-9_]+$} $leaf {} prefix
    if {$prefix eq ""} {
        set prefix unnamed
    }
    return other.$prefix
}

# ----------------------------------------------------------------------------
#  Count
# ----------------------------------------------------------------------------

# An instance list is written too where CELL_CLASSES_LIST names a file.
set listing ""
if {[info exists ::env(CELL_CLASSES_LIST)] && $::env(CELL_CLASSES_LIST) ne ""} {
    set listing [open $::env(CELL_CLASSES_LIST) w]
}

set counts [dict create]
set areas  [dict create]
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set class  [cell_class $inst]
    if {$listing ne ""} {
        puts $listing "[$inst getName] [$master getName] $class"
    }
    dict incr counts $class
    if {![dict exists $areas $class]} {
        dict set areas $class 0.0
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    set total_area [expr {$total_area + $area}]
}

set stream [open $::env(CELL_CLASSES_OUT) w]
puts $stream "database $::env(CELL_CLASSES_DB)"
foreach class [lsort [dict keys $counts]] {
    puts $stream [format "class %-24s %8d %12.3f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts $stream [format "%-30s %8d %12.3f" total [llength [$block getInsts]] $total_area]
close $stream
if {$listing ne ""} {
    close $listing
}
puts "wrote $::env(CELL_CLASSES_OUT): [llength [$block getInsts]] cells in [dict size $counts] classes"
