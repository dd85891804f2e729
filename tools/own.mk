# ============================================================================
#  own.mk   Simulator command lines of the project's own checks
# ============================================================================

SIM_THREADS ?= 4

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

# $(call SIM_RUN,TOP,FILE_LIST) compiles and runs in four states, from X,
# and exits non-zero on $error or $fatal.
SIM_RUN       = $(shell command -v poppy) sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
                --top $(1) -f $(2)

# Gate-level netlists run with the cells' functions alone.
SIM_GATES_RUN = $(call SIM_RUN,$(1),$(2)) -nospecify
