# ============================================================================
#  synth.tcl   Synthesis of wdp at the slow corner
# ============================================================================

set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first file sets the units, and macros last.
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

# Register names must survive for the reset and equivalence checks, so the
# policy is set before the design is linked.
set_register_policy keep
set_keep_registers

read_rtl -top $::env(SYNTH_TOP) -blackbox $::env(SYNTH_BLACKBOXES) {*}$::env(SYNTH_SOURCES)
set_keep_hierarchy {*}$::env(SYNTH_UNITS)
set_design_rules -same_polarity
link_design $::env(SYNTH_TOP)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/$::env(SYNTH_TOP).v
report_cell_usage
report_cell_usage -flat
report_design_area
report_checks -path_count 20
report_wns
report_tns
