# ============================================================
#  wdp_metal_eco3.toml   Sign-off of the release 2.4 metal ECO
# ============================================================

# The compact derivative's limits, modes, macros and scan, with the
# release 2.4 RTL, bench and model, which make eco3-src patches into
# build/eco3/src. The layout is the routed release 2.1 layout, rewired
# on metal from its spare cells by make eco3-layout.
include = ["signoff/wdp.limits.toml", "signoff/wdp_common.toml"]
name    = "wdp-metal-eco3"
design  = "eco3/design.json"

# ------------------------------------------------------------
#  Build results
# ------------------------------------------------------------

[files]
synth = "build/flow/eco3_synth/wdp.v"
def   = "build/metal_eco3/flow/results/asap7/wdp/base/6_final.def"
gds   = "build/metal_eco3/flow/results/asap7/wdp/base/6_final.gds"

# ------------------------------------------------------------
#  Release 2.4 goals
# ------------------------------------------------------------

# Release 2.1's outline and goals at 833 ps, on the whole workload run of
# the release 2.4 bench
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

# A metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The Design Plan estimates the nets routed again (section 7.6).
[[goal]]
figure = "nets_rerouted"
max    = 150

# ------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------

# Every cell of the routed release 2.1 layout, fill and taps included,
# keeps its master, place and orientation, and the pins, outline and
# clock tree stay. The grid's own layers (M8, M9 and the vias V7 and V8
# under and between them) carry no signal and must not change.
[frozen]
start  = "build/compact/flow/results/asap7/wdp/base/6_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# ------------------------------------------------------------
#  Generated views
# ------------------------------------------------------------

[[rebuilt]]
committed = "views/phy_dfi_dp*.lib"
built     = "build/metal_eco3/rebuilt/views/phy_dfi_dp*.lib"

[[rebuilt]]
committed = "views/phy_dfi_dp.lef"
built     = "build/metal_eco3/rebuilt/views/phy_dfi_dp.lef"

[[rebuilt]]
committed = "views/phy_dfi_dp_rel20.lef"
built     = "build/metal_eco3/rebuilt/views/phy_dfi_dp_rel20.lef"

# The derivative's LEF of release 2.1 stands, byte for byte. Liberty and
# the spare list are the ECO's own.
[[rebuilt]]
committed = "release/compact/wdp.lef"
built     = "build/metal_eco3/handoff/wdp.lef"

[[rebuilt]]
committed = "release/metal_eco3/wdp*.lib"
built     = "build/metal_eco3/handoff/wdp*.lib"

[[rebuilt]]
committed = "release/metal_eco3/spare_cells.txt"
built     = "build/metal_eco3/handoff/spare_cells.txt"
