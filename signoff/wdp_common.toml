# ============================================================
#  wdp_common.toml   Sign-off settings shared by both layouts
# ============================================================

# Included by signoff/wdp.toml (release 2.0) and signoff/wdp_compact.toml
# (its compact derivative): the same netlist, modes, macros and scan.

# ------------------------------------------------------------
#  Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wdp_func.sdc"]
vars = { SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc  = ["constraints/wdp_shift.sdc"]

# ------------------------------------------------------------
#  Macros
# ------------------------------------------------------------

# The kit's register file models have other ports than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.v"]

# PHY data path, a black box with no GDS
[[macro]]
name  = "phy_dfi_dp"
lef   = "views/phy_dfi_dp.lef"
lib   = { slow = "views/phy_dfi_dp_ss.lib", typical = "views/phy_dfi_dp_tt.lib", fast = "views/phy_dfi_dp_ff.lib" }
model = ["views/phy_dfi_dp_model.sv"]

# ------------------------------------------------------------
#  Timing cases
# ------------------------------------------------------------

[[timing.analog_port]]
name   = ["phy0_*", "phy1_*"]
reason = "wired straight to the PHY macros' PHY-side pins, which are analog and have no timing arcs"

# ------------------------------------------------------------
#  Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; in the RTL scan_in is unread and scan_out is tied low"

# ------------------------------------------------------------
#  Structure
# ------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the only writable register, CTRL, holds reg_wdata[2:0] and [10:8]; counters and logs clear on any write, so the other data bits are read by nothing"

