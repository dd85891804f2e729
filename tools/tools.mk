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
LAYOUT_CTS_ARGS = -max_skew 30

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
