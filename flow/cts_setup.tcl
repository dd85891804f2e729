# ============================================================================
#  cts_setup.tcl   Macro clock pins off the tree
# ============================================================================

# The tree builder puts the register files and the PHY macros on one tree
# of their own and balances it only coarsely. Their clock pins leave the
# clock net here, and cts_finish.tcl hangs them back early on the register
# tree, each by its own advance.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeregfile_* $master]} {
        set pins {wclk rclk}
    } elseif {$master eq "phy_dfi_dp"} {
        set pins {clk}
    } else {
        continue
    }
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 980 "[$inst getName]/$pin is not connected"
        }
        lappend ::macro_clock_pins [list $inst $pin]
        $iterm disconnect
    }
}
if {[llength $::macro_clock_pins] != 38} {
    utl::error FLW 981 "expected 38 macro clock pins, found [llength $::macro_clock_pins]"
}
utl::info FLW 982 "[llength $::macro_clock_pins] macro clock pins taken off the clock net"

# Clock gates are copied beside their registers before the tree is built.
source $::env(WDP_ROOT)/flow/gate_clones.tcl
