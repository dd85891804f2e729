# ============================================================================
#  eco3_start.tcl   Release 2.1 layout read with the corrected abstract
# ============================================================================

# The database is made again from the release 2.1 DEF, because a database
# keeps the abstract that it was routed against. ADDITIONAL_LEFS names the
# corrected PHY abstract here.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO3_START_DEF)

set phy_master [[ord::get_db] findMaster phy_dfi_dp]
if {$phy_master eq "NULL"} {
    utl::error FLW 994 "no phy_dfi_dp abstract read"
}
puts "eco3_start: phy_dfi_dp abstract from [lsearch -inline $::env(ADDITIONAL_LEFS) *phy_dfi_dp*]"
write_db $::env(RESULTS_DIR)/6_0_start.odb
