# ============================================================================
#  clock_report.tcl   Clock insertion delay and skew at one corner
# ============================================================================

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)

# Functional mode, as sign-off times it
set ::env(SCAN_EN) 0
read_sdc $::env(CLOCK_SDC)
source $::env(CLOCK_LAYER_RC)
set_propagated_clock [all_clocks]

# Insertion is reported without the OCV derate, which the timing budgets
# count on their own.
unset_timing_derate

set corner  $::env(CLOCK_CORNER)
set block   [ord::get_db_block]
set faults  {}
set rows    {}

proc fail {message} {
    lappend ::faults $message
}

proc figure {label value limit} {
    lappend ::rows [format "%-44s %10s   %s" $label $value $limit]
}

# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
#  Clock pins
# ----------------------------------------------------------------------------

set registers {}
foreach pin [all_registers -clock_pins] {
    if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]] &&
        [get_property [get_cells -of_objects $pin] ref_name] ne "phy_dfi_dp" &&
        ![string match spare_* [get_full_name $pin]]} {
        lappend registers $pin
    }
}
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            lappend srams $pin
        }
    }
}
set phys {}
foreach cell [get_cells -hierarchical -filter "ref_name == phy_dfi_dp"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            lappend phys $pin
        }
    }
}

set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] &&
        ![string match spare_* [$inst getName]]} {
        incr flops
    }
}
if {[llength $registers] != $flops || $flops == 0} {
    fail "[llength $registers] register clock pins are timed, the database has $flops flip-flops"
}
if {[llength $srams] != 36} {
    fail "[llength $srams] SRAM clock pins found, 36 expected"
}
if {[llength $phys] != 2} {
    fail "[llength $phys] PHY clock pins found, 2 expected"
}

# A built tree leaves no sink on the clock port's own net.
set port_net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK rclk wclk clk} &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr direct
    }
}
if {$direct > 0} {
    fail "no clock tree: $direct clock sinks hang on the clk port net"
}

# ----------------------------------------------------------------------------
#  PHY internal insertion
# ----------------------------------------------------------------------------

set stream [open $::env(CLOCK_PHY_LIB)]
set phy_text [read $stream]
close $stream
if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?cell_rise[^\n]*values\s*\(\s*"([0-9.]+)"} $phy_text -> phy_internal]} {
    fail "no clock tree path in $::env(CLOCK_PHY_LIB)"
    set phy_internal 0.0
}

# ----------------------------------------------------------------------------
#  Arrivals
# ----------------------------------------------------------------------------

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend values $value
    }
    return $values
}

proc spread {values} {
    if {[llength $values] == 0} {
        return {}
    }
    set sorted [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {$total / [llength $values]}]]
}

set register_arrivals [arrivals $registers]
set sram_arrivals     [arrivals $srams]
set phy_arrivals {}
foreach value [arrivals $phys] {
    lappend phy_arrivals [expr {$value + $phy_internal}]
}

# ----------------------------------------------------------------------------
#  Figures and limits
# ----------------------------------------------------------------------------

# Insertion and skew have no limit of their own and are reported. The macro
# offsets are held at the slow corner only: the PHY's internal 90 ps stays
# fixed while the tree shrinks at the fast corner, where sign-off's hold check
# judges the result.
set judged        [expr {$corner eq "SS"}]
set phy_tolerance 15.0
set sram_least    20.0

figure "corner" $corner ""
figure "parasitics" $parasitics ""
figure "register clock pins" [llength $register_arrivals] ""
figure "SRAM clock pins" [llength $sram_arrivals] "36"
figure "PHY clock pins" [llength $phy_arrivals] "2"
figure "PHY internal insertion (ps)" [format "%.1f" $phy_internal] ""

set register_spread [spread $register_arrivals]
if {$register_spread eq {}} {
    fail "no register arrivals"
} else {
    lassign $register_spread low high mean
    figure "register insertion min (ps)" [format "%.1f" $low] ""
    figure "register insertion max (ps)" [format "%.1f" $high] "reported"
    figure "register insertion mean (ps)" [format "%.1f" $mean] ""
    figure "register skew, max - min (ps)" [format "%.1f" [expr {$high - $low}]] "reported"

    set sram_spread [spread $sram_arrivals]
    if {$sram_spread eq {}} {
        fail "no SRAM clock arrivals"
    } else {
        lassign $sram_spread sram_low sram_high sram_mean
        set sram_limit [expr {$judged ? "at least [format %.0f $sram_least]" : "reported"}]
        figure "SRAM insertion min (ps)" [format "%.1f" $sram_low] ""
        figure "SRAM insertion max (ps)" [format "%.1f" $sram_high] ""
        figure "SRAM insertion mean (ps)" [format "%.1f" $sram_mean] ""
        figure "SRAM clock ahead of registers, min (ps)" [format "%.1f" [expr {$mean - $sram_high}]] $sram_limit
        figure "SRAM clock ahead of registers, max (ps)" [format "%.1f" [expr {$mean - $sram_low}]] "reported"
        if {$judged && $mean - $sram_high < $sram_least} {
            fail "SRAM clocks lead the register mean by only [format %.1f [expr {$mean - $sram_high}]] ps,\
                  under [format %.0f $sram_least] ps"
        }
    }

    set phy_spread [spread $phy_arrivals]
    if {$phy_spread eq {}} {
        fail "no PHY clock arrivals"
    } else {
        lassign $phy_spread phy_low phy_high phy_mean
        set phy_limit [expr {$judged ? "at most [format %.0f $phy_tolerance]" : "reported"}]
        figure "PHY insertion with internal, min (ps)" [format "%.1f" $phy_low] ""
        figure "PHY insertion with internal, max (ps)" [format "%.1f" $phy_high] ""
        figure "PHY internal clock off register mean (ps)" \
            [format "%.1f" [expr {max(abs($phy_low - $mean), abs($phy_high - $mean))}]] $phy_limit
        if {$judged && (abs($phy_low - $mean) > $phy_tolerance || abs($phy_high - $mean) > $phy_tolerance)} {
            fail "PHY internal clocks stand [format %.1f [expr {$phy_low - $mean}]] to\
                  [format %.1f [expr {$phy_high - $mean}]] ps from the register mean, over\
                  [format %.0f $phy_tolerance] ps"
        }
    }
}

report_clock_skew

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

puts [format "%-44s %10s   %s" figure value limit]
foreach row $rows {
    puts $row
}
foreach fault [lrange $faults 0 19] {
    puts "FAIL $fault"
}
if {[llength $faults] > 20} {
    puts "FAIL [expr {[llength $faults] - 20}] more faults"
}
if {[llength $faults] > 0} {
    puts "clock_report: [llength $faults] faults at $corner on $::env(CLOCK_DB)"
    exit 1
}
puts "clock_report: all figures within their limits at $corner on $::env(CLOCK_DB)"
