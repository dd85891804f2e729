# ============================================================================
#  scan_swap.tcl   Replace every flip-flop by its mux-D scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "no scan_en net"
}

# ----------------------------------------------------------------------------
#  Swap
# ----------------------------------------------------------------------------

# DFFHQNx<n> and SDFHx<n> share CLK, D and QN. The scan input is tied to the
# flop's own output until the chains are stitched after global placement, so
# that no input floats in the meantime.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set old_master [[$inst getMaster] getName]
    regsub {^DFFHQNx([0-9])_} $old_master {SDFHx\1_} new_name
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL"} {
        utl::error FLW 911 "no scan twin $new_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 912 "$name/$pin is not connected"
        }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# ----------------------------------------------------------------------------
#  Leftovers
# ----------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        utl::warn FLW 913 "flip-flop without a scan twin: [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain > 0} {
    utl::error FLW 914 "$plain flip-flops are left without scan"
}
utl::info FLW 915 "$swapped flip-flops swapped to scan flops"
