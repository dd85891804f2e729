# ============================================================================
#  config_compact.mk   Layout settings of the compact derivative of wdp
# ============================================================================

# The release 2.0 settings, with the outline and what follows from it set
# again below. The netlist, constraints, corners, clock tree leads and
# repair margins are release 2.0's.
include $(WDP_ROOT)/flow/config.mk

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

# Core 188.622 x 137.160 um (3,493 sites by 508 rows): 64.0% of it is the
# release 2.0 synthesis' cell area, each flop counted as its scan twin,
# plus the macros. The height and the core margins are release 2.0's, so
# the north edge is 39.852 um shorter.
export DIE_AREA                      = 0 0 190.782 139.320
export CORE_AREA                     = 1.080 1.080 189.702 138.240

# Bars of the floorplan check and the design figures
export FLOORPLAN_ASPECT_WINDOW       = 1.28 1.38
export FLOORPLAN_UTIL_WINDOW         = 63 65
export FLOORPLAN_DIE_AREA_MAX        = 26700

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

# Release 2.0's 60% is below what the free area of this outline allows, and
# the placer raises it to a uniform 63%, so that is the setting here. The
# placement is the same either way.
export PLACE_DENSITY                 = 0.63
