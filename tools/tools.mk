# ============================================================================
#  tools.mk   Tool command lines for synthesis, layout and equivalence
# ============================================================================

TOOLS_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

OPENROAD_EXE ?= $(shell command -v laypnr)
LAYOUT_RUN    = $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS)
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen $(shell command -v openroad) -exit -no_init -no_splash

# The tree builder trades skew for slack unless it is bounded. 30 ps keeps
# the port registers inside sign-off's 41.6 ps (5% of the period) from the
# mean arrival.
#
# In the compact outline the builder's own cluster span split the 812
# clock gates over 228 leaf nets, against 77 in the 5:3 outline, with 226
# more buffers and 0.98 mW more clock power at sign-off. A span of 120 um
# (the same tree from 90 um up) gave 121 nets, 1,164 buffers and 0.7 mW less
# on the layout tool's power report.
LAYOUT_CTS_ARGS = $(strip -max_skew 30 $(if $(filter compact,$(LAYOUT)),-sink_clustering_max_diameter 120))

# $(ROUTE_OVERFLOW) LOG REPORT prints the overflow in tracks that the log
# gives for the global route that wrote REPORT.
ROUTE_OVERFLOW = python3 $(TOOLS_DIR)/route_overflow.py

# The finish stage's hold repair pads ends that already meet its margin
# unless told not to; that padding cost a scan input path its setup at
# 833 ps.
LAYOUT_ECO_HOLD_ARGS = -hold_missed_only

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

SYNTH_RUN     = $(shell command -v gatesyn) $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN     = python3 $(TOOLS_DIR)/equiv.py

# The equivalence step is also known by the checker's name.
.PHONY: eqcheck
eqcheck: equiv
