# ============================================================
#  wdp_metal_eco2.toml   Sign-off of the release 2.3 metal ECO
# ============================================================

# Release 2.0's limits, modes, macros and scan, with the release 2.3 RTL,
# bench and model, which make eco2-src patches into build/eco2/src. The
# layout is the routed release 2.2 layout, rewired on metal from its spare
# cells by make eco2-layout.
include = ["signoff/wdp.limits.toml", "signoff/wdp_common.toml"]
name    = "wdp-metal-eco2"
design  = "eco2/design.json"

# ------------------------------------------------------------
#  Build results
# ------------------------------------------------------------

[files]
synth = "build/flow/eco2_synth/wdp.v"
def   = "build/metal_eco2/flow/results/asap7/wdp/base/6_final.def"
gds   = "build/metal_eco2/flow/results/asap7/wdp/base/6_final.gds"

# ------------------------------------------------------------
#  Release 2.3 goals
# ------------------------------------------------------------

# Release 2.0's goals at 833 ps, on the whole workload run of the
# release 2.3 bench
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

# The Design Plan estimates the nets routed again (section 7.5).
[[goal]]
figure = "nets_rerouted"
max    = 150

# ------------------------------------------------------------
#  Frozen layout
# ------------------------------------------------------------

# Every cell of the routed release 2.2 layout, fill and taps included,
# keeps its master, place and orientation, and the pins, outline and
# clock tree stay. The grid's own layers (M8, M9 and the vias V7 and V8
# under and between them) carry no signal and must not change.
[frozen]
start  = "build/metal_eco/flow/results/asap7/wdp/base/6_final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# ------------------------------------------------------------
#  Generated views
# ------------------------------------------------------------

[[rebuilt]]
committed = "views/phy_dfi_dp*.lib"
built     = "build/metal_eco2/rebuilt/views/phy_dfi_dp*.lib"

[[rebuilt]]
committed = "views/phy_dfi_dp.lef"
built     = "build/metal_eco2/rebuilt/views/phy_dfi_dp.lef"

# The LEF of release 2.0 stands, byte for byte. Liberty and the spare
# list are the ECO's own.
[[rebuilt]]
committed = "release/wdp.lef"
built     = "build/metal_eco2/handoff/wdp.lef"

[[rebuilt]]
committed = "release/metal_eco2/wdp*.lib"
built     = "build/metal_eco2/handoff/wdp*.lib"

[[rebuilt]]
committed = "release/metal_eco2/spare_cells.txt"
built     = "build/metal_eco2/handoff/spare_cells.txt"

# The release 2.0 abstract, which the release 2.0 to 2.2 layouts were
# routed against and which rebuilds them
[[rebuilt]]
committed = "views/phy_dfi_dp_rel20.lef"
built     = "build/metal_eco2/rebuilt/views/phy_dfi_dp_rel20.lef"
