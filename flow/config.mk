# ============================================================================
#  config.mk   Layout settings of wdp for the ASAP7 flow
# ============================================================================

export DESIGN_NAME                   = wdp
export DESIGN_NICKNAME               = wdp
export PLATFORM                      = asap7
export FLOW_VARIANT                  = base

# ----------------------------------------------------------------------------
#  Libraries and corner
# ----------------------------------------------------------------------------

# Setup is judged at SS. LVT comes first, so flops and clock buffers are LVT.
export CORNER                        = WC
export ASAP7_USE_VT                  = LVT RVT SLVT

# The release 2.0 to 2.2 layouts were routed against the release 2.0 PHY
# abstract, which is kept so that they rebuild exactly. The release 2.3 ECO
# sets WDP_PHY_LEF to the corrected abstract, which is the one handed off.
export WDP_PHY_LEF                  ?= $(WDP_ROOT)/views/phy_dfi_dp_rel20.lef
export ADDITIONAL_LEFS               = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                       $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                                       $(WDP_PHY_LEF)
export ADDITIONAL_LIBS               = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                       $(WDP_ROOT)/views/phy_dfi_dp_ss.lib
export GDS_ALLOW_EMPTY               = fakeregfile_.*|phy_dfi_dp

# Repair sees SS and FF together. The register files have a typical view
# only, which stands in both corners under its 10% derate.
export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                       $(WDP_ROOT)/views/phy_dfi_dp_ss.lib
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                       $(WDP_ROOT)/views/phy_dfi_dp_ff.lib

export SDC_FILE                      = $(WDP_ROOT)/constraints/wdp_func.sdc
export WDP_FUNC_SDC                  = $(WDP_ROOT)/constraints/wdp_func.sdc
export WDP_SHIFT_SDC                 = $(WDP_ROOT)/constraints/wdp_shift.sdc

# scan_en is held at 0 as in the functional mode. Left free, it was timed at
# the functional clock, which no mode asks for, and took 2,812 setup repair
# buffers. The tree and ECO hooks repair shift-path hold in the shift mode.
export SCAN_EN                       = 0
export LAYER_PARASITICS_FILE         = $(WDP_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

# Core 228.474 x 137.160 um (4,231 sites by 508 rows): 52% of it is the
# first synthesis' cell area, each flop counted as its scan twin, plus the
# macros.
export DIE_AREA                      = 0 0 230.634 139.320
export CORE_AREA                     = 1.080 1.080 229.554 138.240

# Bars of the floorplan check and the design figures. The core was sized for
# 52%; the outline is held by the released LEF since release 1.1, and the
# clock gates of release 1.3 started it at 54.1% and its smaller gates at
# 52.6%, so the window is 50 to 56%. The die area is the locked outline's.
export FLOORPLAN_ASPECT_WINDOW       = 1.617 1.717
export FLOORPLAN_UTIL_WINDOW         = 50 56
export FLOORPLAN_DIE_AREA_MAX        = 32132

export PRE_FLOORPLAN_TCL             = $(WDP_ROOT)/flow/floorplan_setup.tcl
export POST_FLOORPLAN_TCL            = $(WDP_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL           = $(WDP_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X             = 2
export MACRO_ROWS_HALO_Y             = 2
export TAPCELL_TCL                   = $(WDP_ROOT)/flow/tapcell.tcl
export PDN_TCL                       = $(WDP_ROOT)/flow/pdn.tcl

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL          = $(WDP_ROOT)/flow/pins.tcl
export RELEASED_LEF                  = $(WDP_ROOT)/release/wdp.lef
export PIN_ORDER_FILE                = $(WDP_BUILD)/pin_order.txt
export PRE_GLOBAL_PLACE_TCL          = $(WDP_ROOT)/flow/place_setup.tcl
export POST_GLOBAL_PLACE_TCL         = $(WDP_ROOT)/flow/scan_stitch.tcl

# Port buffers return to their pins, and spare groups go in, after the
# placement repair and before legalisation:
# 7 by 4 groups over each channel's logic, 448 cells. The structure check
# sees their open outputs as unloaded cells and the equivalence proof drops
# them with the tap cells; the own scan, reset and clock checks leave out
# every instance named spare_*.
export PRE_DETAIL_PLACE_TCL          = $(WDP_ROOT)/flow/detail_place_setup.tcl
export SPARE_COLUMNS                 = 7
export SPARE_ROWS                    = 4

export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.60

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

# The macros come off the tree before it is built and are hung back on it
# early afterwards, the PHY by its internal insertion and the register files
# by their derated hold time. Timing is repaired only after the SDC is read
# again, so that the port budgets count from the built tree.
export PRE_CTS_TCL                   = $(WDP_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL                  = $(WDP_ROOT)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING        = 1
export PHY_CLOCK_ADVANCE             = 90
export SRAM_CLOCK_ADVANCE            = 55
export CLOCK_ESTIMATE_BIAS           = 20
export MACRO_TAP_MARGIN              = 30

# Clock gates with more registers than this are copied, one copy beside
# each cluster of their registers (flow/gate_clones.tcl).
export GATE_CLONE_FANOUT             = 24

# ----------------------------------------------------------------------------
#  Timing repair
# ----------------------------------------------------------------------------

# Routing and extraction took hold from this margin down to 1.3 ps at FF
# in the first full pass.
export HOLD_SLACK_MARGIN             = 10
export HOLD_DELAY_CELLS              = */HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*

# Repair stops at this slack on placement estimates. At 0 the trial
# layouts of the clock gate copies, all from one netlist, left the merge's
# SEC-DED decision paths anywhere from +6 to +52 ps once routed. At 30 the
# routed layouts kept 46 to 56 ps, more than the 20 ps that sign-off is to
# keep, so repair stopped at 15 ps. With the smallest gates free, the
# finished layout kept +37.1 ps at 15 ps on the layout tool's timer, so
# repair now stops at 10 ps; at 5 ps the finished layout missed setup by
# 7.1 ps (run record Release 1.3, power and area recovery, section 3).
export SETUP_SLACK_MARGIN            = 10

# The scan_en distribution runs at the slew limit on placement estimates,
# and routed wires took ten clock-gate SE pins 5 ps over it.
export SLEW_MARGIN                   = 10

# ----------------------------------------------------------------------------
#  Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7
export MIN_CLK_ROUTING_LAYER         = M4
export PRE_GLOBAL_ROUTE_TCL          = $(WDP_ROOT)/flow/route_setup.tcl

# Cells on paths with slack beyond the setup margin are made smaller or
# slower after the repair on global routes (flow/route_finish.tcl).
export POST_GLOBAL_ROUTE_TCL         = $(WDP_ROOT)/flow/route_finish.tcl
export WDP_RECOVER_POWER             = 100

# ----------------------------------------------------------------------------
#  Finish
# ----------------------------------------------------------------------------

# The platform appends the fillers and decap cells of its other flavours to
# this list, so the fill holds decaps too. Sign-off's DRC has found no
# marker beside them.
export FILL_CELLS                    = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# The routed layout gets a hold repair on its extracted wires before the
# final report. The finish stage clears the fill list, so it has a name of
# its own here.
export POST_DENSITY_FILL_TCL         = $(WDP_ROOT)/flow/eco.tcl
export ECO_HOLD_MARGIN               = 4

# Each macro clock is brought onto its aim on the extracted layout by delay
# buffers and buffer sizes, and checked again after routing.
export ECO_TAP_ROUNDS                = 2
export ECO_PHY_TOLERANCE             = 3
export ECO_SRAM_TOLERANCE            = 5
export ECO_DELAY_STEP                = 10
export ECO_FILL_CELLS                = $(FILL_CELLS)
