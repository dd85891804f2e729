# ============================================================
#  wdp_compact.toml   Sign-off configuration of the compact
#                     derivative of release 2.0 (release 2.1)
# ============================================================

# The same limits, netlist, modes, macros and scan as release 2.0, laid
# out in a 4:3 outline by make LAYOUT=compact.
include = ["signoff/wdp.limits.toml", "signoff/wdp_common.toml"]
name    = "wdp-compact"
design  = "design.json"

# ------------------------------------------------------------
#  Build results
# ------------------------------------------------------------

# Synthesis is the one of release 2.0; the layout has its own build
# folder. A trial layout of another flow variant is judged with
# -D variant=NAME.
[vars]
variant = "base"

[files]
synth = "build/flow/synth/wdp.v"
def   = "build/compact/flow/results/asap7/wdp/$variant/6_final.def"
gds   = "build/compact/flow/results/asap7/wdp/$variant/6_final.gds"

# ------------------------------------------------------------
#  Release 2.1 goals
# ------------------------------------------------------------

# The outline, and release 2.0's goals at 833 ps on the whole workload
# run. The standard cells' share of the power is power_mw less the
# macros' power.
[[goal]]
figure = "die_area_um2"
max    = 26700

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

# views/gen_phy_views.py writes the PHY views again under
# build/compact/rebuilt.
[[rebuilt]]
committed = "views/phy_dfi_dp*.lib"
built     = "build/compact/rebuilt/views/phy_dfi_dp*.lib"

[[rebuilt]]
committed = "views/phy_dfi_dp.lef"
built     = "build/compact/rebuilt/views/phy_dfi_dp.lef"

# The released views of the derivative, rebuilt by make LAYOUT=compact
# handoff
[[rebuilt]]
committed = "release/compact/wdp*.lib"
built     = "build/compact/handoff/wdp*.lib"

[[rebuilt]]
committed = "release/compact/wdp.lef"
built     = "build/compact/handoff/wdp.lef"

[[rebuilt]]
committed = "release/compact/spare_cells.txt"
built     = "build/compact/handoff/spare_cells.txt"
