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

export ADDITIONAL_LEFS               = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                                       $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                                       $(WDP_ROOT)/views/phy_dfi_dp.lef
export ADDITIONAL_LIBS               = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                                       $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                                       $(WDP_ROOT)/views/phy_dfi_dp_ss.lib
export GDS_ALLOW_EMPTY               = fakeregfile.* phy_dfi_dp

export SDC_FILE                      = $(WDP_ROOT)/constraints/wdp_func.sdc
export LAYER_PARASITICS_FILE         = $(WDP_ROOT)/flow/layer_rc.tcl

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

# Core 228.474 x 137.160 um (4,231 sites by 508 rows): 52% of it is the
# first synthesis' cell area, each flop counted as its scan twin, plus the
# macros.
export DIE_AREA                      = 0 0 230.634 139.320
export CORE_AREA                     = 1.080 1.080 229.554 138.240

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
export PIN_ORDER_FILE                = $(WDP_BUILD)/pin_order.txt
export PRE_GLOBAL_PLACE_TCL          = $(WDP_ROOT)/flow/place_setup.tcl
export POST_GLOBAL_PLACE_TCL         = $(WDP_ROOT)/flow/scan_stitch.tcl

export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.60

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M7
