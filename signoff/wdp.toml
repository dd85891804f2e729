# ============================================================
#  wdp.toml   Heinola-WDP sign-off configuration, release 2.0
# ============================================================

include = ["signoff/wdp.limits.toml", "signoff/wdp_common.toml"]
design  = "design.json"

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
