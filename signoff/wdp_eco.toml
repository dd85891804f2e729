# ============================================================
#  wdp_eco.toml   Sign-off of the release 1.2 ECO layout
# ============================================================

include = "signoff/wdp.limits.toml"
name    = "wdp-eco"
design  = "eco/design.json"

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

# The patched RTL is synthesized again for the equivalence check. The ECO
# layout is the release 1.1 routed layout, rewired on metal only.
[files]
synth = "build/flow/eco_synth/wdp.v"
def   = "build/flow/results/asap7/wdp/eco/6_final.def"
gds   = "build/flow/results/asap7/wdp/eco/6_final.gds"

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
#  Released views
# ------------------------------------------------------------

# The released block views (release/README.rst) against the hand-off views
# that make handoff writes from the ECO layout.
[[rebuilt]]
committed = "release/wdp*.lib"
built     = "build/handoff/wdp*.lib"

[[rebuilt]]
committed = "release/wdp.lef"
built     = "build/handoff/wdp.lef"

[[rebuilt]]
committed = "release/spare_cells.txt"
built     = "build/handoff/spare_cells.txt"

# ------------------------------------------------------------
#  ECO
# ------------------------------------------------------------

# The ECO adds the merge-pulse check as new cells to the routed release
# 1.1 layout. Every start cell keeps its place and size, and the pins,
# outline, clock tree and the grid's layers stay as they are. Fill gives up
# the sites of the new cells and is placed again around them, so the base
# layers are not kept. The signal layers M1 to M7 change where nets are
# routed again.
[frozen]
start  = "build/flow/results/asap7/wdp/base/6_final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "an all-layer ECO, because the spare groups missed setup by up to 268 ps. The 68 new cells take sites of the fill and M1 to M7 are routed again, so of the layers only the grid's are held"

# The change itself: 34 cells a channel, none of the start cells touched.
# Its nets are the 68 outputs of the new cells and the 72 nets that gain a
# load or lose a D pin; the router may take up to ten neighbours as well.
[[goal]]
figure = "cells_added"
max    = 68

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 150
