# ============================================================
#  wdp.toml   Heinola-WDP sign-off configuration
# ============================================================

include = "signoff/wdp.limits.toml"
design  = "design.json"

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
#  Build results
# ------------------------------------------------------------

# The layout is read from its DEF, because the layout flow writes its
# databases in a newer schema than the sign-off OpenROAD reads. A trial
# layout of another flow variant is judged with -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/synth/wdp.v"
def   = "build/flow/results/asap7/wdp/$variant/6_final.def"
gds   = "build/flow/results/asap7/wdp/$variant/6_final.gds"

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

# ------------------------------------------------------------
#  Release 2.0 goals
# ------------------------------------------------------------

# The LPDDR5X-9600 grade at 833 ps, on the whole workload run. The
# standard cells' share of the power is power_mw less the macros' power.
[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "power_mw"
max    = 150

[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 20.0

[[goal]]
figure = "cell_area_um2"
max    = 9600

# ------------------------------------------------------------
#  Generated views
# ------------------------------------------------------------

# views/gen_phy_views.py writes the PHY views again under build/rebuilt.
[[rebuilt]]
committed = "views/phy_dfi_dp*.lib"
built     = "build/rebuilt/views/phy_dfi_dp*.lib"

[[rebuilt]]
committed = "views/phy_dfi_dp.lef"
built     = "build/rebuilt/views/phy_dfi_dp.lef"

# The released block views, rebuilt by make handoff
[[rebuilt]]
committed = "release/wdp*.lib"
built     = "build/handoff/wdp*.lib"

[[rebuilt]]
committed = "release/wdp.lef"
built     = "build/handoff/wdp.lef"

[[rebuilt]]
committed = "release/spare_cells.txt"
built     = "build/handoff/spare_cells.txt"
