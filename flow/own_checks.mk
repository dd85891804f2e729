# ============================================================================
#  own_checks.mk   Scan, reset, clock and design figure checks
# ============================================================================

include $(WDP_ROOT)/tools/own.mk

OWN_SCRIPTS       := $(WDP_ROOT)/scripts/own
OWN_BUILD         := $(shell mkdir -p $(WDP_ROOT)/$(LAYOUT_BUILD)/own && cd $(WDP_ROOT)/$(LAYOUT_BUILD)/own && pwd -P)
OWN_TOP_MAKEFILE  := $(abspath $(firstword $(MAKEFILE_LIST)))
OWN_MAKE           = $(MAKE) --no-print-directory -C $(WDP_ROOT) -f $(OWN_TOP_MAKEFILE)
OWN_THREADS       ?= 4
OWN_TIMEOUT       ?= 300

# Inputs, to be moved to the final layout once it is built
OWN_NETLIST       ?= $(FLOW_RESULTS)/3_place.v
OWN_CTS_DB        ?= $(FLOW_RESULTS)/4_cts.odb
OWN_CTS_SPEF      ?=
OWN_PLACED_DEF    ?= $(FLOW_RESULTS)/3_place.def
OWN_FINAL_DEF     ?= $(FLOW_RESULTS)/6_final.def
OWN_RTL           ?= $(filter-out %/phy_dfi_dp.sv,$(SYNTH_RTL))

SCAN_SHIFT_DIR    ?= $(OWN_BUILD)/scan_shift
RESET_CHECK_DIR   ?= $(OWN_BUILD)/reset_check
CLOCK_REPORT_DIR  ?= $(OWN_BUILD)/clock_report
FIGURES_DIR       ?= $(OWN_BUILD)/design_figures
SELFTEST_DIR      := $(OWN_BUILD)/selftest

.PHONY: own-checks own-checks-selftest scan-shift reset-check reset-check-rtl \
        reset-check-netlist clock-report design-figures scan-shift-selftest \
        reset-check-selftest clock-report-selftest design-figures-selftest

# Every check runs, and the summary names those that failed.
OWN_CHECKS        := scan-shift reset-check clock-report design-figures

own-checks:
	mkdir -p $(OWN_BUILD)
	status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(OWN_MAKE) -k $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: all passed"; \
	else echo "own checks: FAIL$$failed"; fi; \
	exit $$status

own-checks-selftest:
	status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(OWN_MAKE) $$check-selftest || { status=1; failed="$$failed $$check-selftest"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own checks: every bad input was caught"; \
	else echo "own checks: FAIL$$failed"; fi; \
	exit $$status

clock-report design-figures clock-report-selftest design-figures-selftest: \
    LAYOUT_THREADS = $(OWN_THREADS)

# ----------------------------------------------------------------------------
#  Simulation models
# ----------------------------------------------------------------------------

# The kit models RVT cells only, so a run-time library with every threshold
# voltage is written outside the repository.
OWN_CELLS         := $(OWN_BUILD)/cells/asap7_cells.v
OWN_MACRO_MODELS  := $(WDP_ROOT)/views/fakeregfile_128x64.v $(WDP_ROOT)/views/fakeregfile_64x64.v \
                     $(WDP_ROOT)/views/phy_dfi_dp_model.sv

$(OWN_CELLS): $(OWN_SCRIPTS)/cell_models.py
	mkdir -p $(dir $@)
	python3 -B $< $(ASAP7_DIR)/verilog/stdcell $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $@

# ----------------------------------------------------------------------------
#  Scan shift
# ----------------------------------------------------------------------------

scan-shift: $(OWN_CELLS)
	rm -rf $(SCAN_SHIFT_DIR)
	mkdir -p $(SCAN_SHIFT_DIR)
	python3 -B $(OWN_SCRIPTS)/scan_chains.py $(OWN_NETLIST) --report $(SCAN_SHIFT_DIR)/chains.txt \
	    --bench $(SCAN_SHIFT_DIR)/scan_shift_tb.sv
	printf '%s\n' $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(SCAN_SHIFT_DIR)/scan_shift_tb.sv \
	    > $(SCAN_SHIFT_DIR)/files.f
	timeout $(OWN_TIMEOUT) $(call SIM_GATES_RUN,scan_shift_tb,$(SCAN_SHIFT_DIR)/files.f) \
	    > $(SCAN_SHIFT_DIR)/sim.log 2>&1 || { status=$$?; tail -25 $(SCAN_SHIFT_DIR)/sim.log; \
	    echo "scan-shift: FAIL simulation ended with exit $$status"; exit 1; }
	grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/sim.log || { tail -25 $(SCAN_SHIFT_DIR)/sim.log; \
	    echo "scan-shift: FAIL no pass line in $(SCAN_SHIFT_DIR)/sim.log"; exit 1; }
	cat $(SCAN_SHIFT_DIR)/chains.txt
	grep -E "^(chains|scan_out bits|SCAN SHIFT)" $(SCAN_SHIFT_DIR)/sim.log

# Two links swapped between chains, one scan input left open, and one clock
# gate closed in shift: each copy of the netlist must fail.
scan-shift-selftest: $(OWN_CELLS)
	mkdir -p $(SELFTEST_DIR)
	for fault in swap-links:"ends on scan_out" open-scan-input:"0 scan inputs and 0 scan outputs" \
	             gate-scan-enable-low:"SCAN SHIFT FAIL"; do \
	    name=$${fault%%:*}; expected=$${fault#*:}; \
	    python3 -B $(OWN_SCRIPTS)/break_netlist.py $(OWN_NETLIST) $(SELFTEST_DIR)/$$name.v $$name; \
	    if $(OWN_MAKE) scan-shift OWN_NETLIST=$(SELFTEST_DIR)/$$name.v \
	        SCAN_SHIFT_DIR=$(SELFTEST_DIR)/scan_$$name > $(SELFTEST_DIR)/scan_$$name.log 2>&1; then \
	        echo "scan-shift passed the netlist with $$name"; exit 1; fi; \
	    grep -q "$$expected" $(SELFTEST_DIR)/scan_$$name.log || { \
	        echo "scan-shift failed on $$name, but not with '$$expected'"; exit 1; }; \
	    echo "scan-shift failed as expected on $$name:"; \
	    grep -m 2 -E "FAIL|wrong" $(SELFTEST_DIR)/scan_$$name.log; \
	done

# ----------------------------------------------------------------------------
#  Four-state reset
# ----------------------------------------------------------------------------

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl: $(OWN_CELLS)
	mkdir -p $(RESET_CHECK_DIR)
	printf '%s\n' $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_RTL) $(OWN_SCRIPTS)/reset_check_tb.sv \
	    > $(RESET_CHECK_DIR)/rtl.f
	timeout $(OWN_TIMEOUT) $(call SIM_RUN,reset_check_tb,$(RESET_CHECK_DIR)/rtl.f) \
	    > $(RESET_CHECK_DIR)/rtl.log 2>&1 || { status=$$?; tail -25 $(RESET_CHECK_DIR)/rtl.log; \
	    echo "reset-check: FAIL RTL simulation ended with exit $$status"; exit 1; }
	grep -q "^RESET CHECK PASS" $(RESET_CHECK_DIR)/rtl.log || { tail -25 $(RESET_CHECK_DIR)/rtl.log; \
	    echo "reset-check: FAIL no pass line in $(RESET_CHECK_DIR)/rtl.log"; exit 1; }
	grep -E "^(reset low|cycles judged)" $(RESET_CHECK_DIR)/rtl.log

reset-check-netlist: $(OWN_CELLS)
	mkdir -p $(RESET_CHECK_DIR)
	printf '%s\n' $(OWN_CELLS) $(OWN_MACRO_MODELS) $(OWN_NETLIST) $(OWN_SCRIPTS)/reset_check_tb.sv \
	    > $(RESET_CHECK_DIR)/netlist.f
	timeout $(OWN_TIMEOUT) $(call SIM_GATES_RUN,reset_check_tb,$(RESET_CHECK_DIR)/netlist.f) +netlist \
	    > $(RESET_CHECK_DIR)/netlist.log 2>&1 || { status=$$?; tail -25 $(RESET_CHECK_DIR)/netlist.log; \
	    echo "reset-check: FAIL netlist simulation ended with exit $$status"; exit 1; }
	grep -q "^RESET CHECK PASS" $(RESET_CHECK_DIR)/netlist.log || { tail -25 $(RESET_CHECK_DIR)/netlist.log; \
	    echo "reset-check: FAIL no pass line in $(RESET_CHECK_DIR)/netlist.log"; exit 1; }
	grep -E "^(reset low|cycles judged)" $(RESET_CHECK_DIR)/netlist.log

# The merge unit's copy loses the reset of merge_err.
reset-check-selftest: $(OWN_CELLS)
	mkdir -p $(SELFTEST_DIR)/rtl
	sed "/merge_err *<= 1'b0;/d" $(WDP_ROOT)/rtl/wdp_merge.sv > $(SELFTEST_DIR)/rtl/wdp_merge.sv
	! cmp -s $(WDP_ROOT)/rtl/wdp_merge.sv $(SELFTEST_DIR)/rtl/wdp_merge.sv
	if $(OWN_MAKE) reset-check-rtl RESET_CHECK_DIR=$(SELFTEST_DIR)/reset_merge \
	    OWN_RTL="$(filter-out %/wdp_merge.sv,$(OWN_RTL)) $(SELFTEST_DIR)/rtl/wdp_merge.sv" \
	    > $(SELFTEST_DIR)/reset_merge.log 2>&1; then \
	    echo "reset-check passed the RTL without the merge_err reset"; exit 1; fi
	grep -q "merge_err is" $(SELFTEST_DIR)/reset_merge.log || { \
	    echo "reset-check failed, but not on merge_err"; exit 1; }
	echo "reset-check failed as expected without the merge_err reset:"
	grep -m 3 -E "merge_err is|cycles judged" $(SELFTEST_DIR)/reset_merge.log

# ----------------------------------------------------------------------------
#  Clock tree
# ----------------------------------------------------------------------------

OWN_LIBS_SS       := $(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)
OWN_LIBS_FF       := $(foreach vt,LVT RVT SLVT, \
                       $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
                       $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
                       $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
                       $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
                       $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
                     $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib \
                     $(WDP_ROOT)/views/phy_dfi_dp_ff.lib
OWN_PHY_LIB_SS    := $(FLOW_PHY_LIB_SS)
OWN_PHY_LIB_FF    := $(WDP_ROOT)/views/phy_dfi_dp_ff.lib

# $(call own_clock_run,CORNER) writes CORNER.log
own_clock_run = CLOCK_CORNER=$(1) CLOCK_LIBS="$(OWN_LIBS_$(1))" CLOCK_PHY_LIB=$(OWN_PHY_LIB_$(1)) \
    CLOCK_DB=$(OWN_CTS_DB) CLOCK_SPEF=$(OWN_CTS_SPEF) CLOCK_SDC=$(FLOW_FUNC_SDC) \
    CLOCK_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
    timeout $(OWN_TIMEOUT) $(LAYOUT_RUN) $(OWN_SCRIPTS)/clock_report.tcl > $(CLOCK_REPORT_DIR)/$(1).log 2>&1

clock-report:
	mkdir -p $(CLOCK_REPORT_DIR)
	status=0; \
	$(call own_clock_run,SS) || status=1; \
	$(call own_clock_run,FF) || status=1; \
	for corner in SS FF; do \
	    grep -A 40 "^figure " $(CLOCK_REPORT_DIR)/$$corner.log || tail -5 $(CLOCK_REPORT_DIR)/$$corner.log; \
	done; \
	exit $$status

# The placed database has no tree, and a copy of the tree has one SRAM clock
# pin open. Both must fail on the missing data.
clock-report-selftest:
	mkdir -p $(SELFTEST_DIR)
	if $(OWN_MAKE) clock-report OWN_CTS_DB=$(FLOW_RESULTS)/3_place.odb \
	    CLOCK_REPORT_DIR=$(SELFTEST_DIR)/clock_placed > $(SELFTEST_DIR)/clock_placed.log 2>&1; then \
	    echo "clock-report passed the placed database"; exit 1; fi
	grep -q "FAIL no clock tree" $(SELFTEST_DIR)/clock_placed.log || { \
	    echo "clock-report failed on the placed database, but not for want of a tree"; exit 1; }
	BREAK_DB=$(OWN_CTS_DB) BREAK_OUTPUT=$(SELFTEST_DIR)/open_sram_clock.odb \
	    timeout $(OWN_TIMEOUT) $(LAYOUT_RUN) $(OWN_SCRIPTS)/break_clock.tcl > $(SELFTEST_DIR)/break_clock.log 2>&1 || { \
	    tail -5 $(SELFTEST_DIR)/break_clock.log; exit 1; }
	if $(OWN_MAKE) clock-report OWN_CTS_DB=$(SELFTEST_DIR)/open_sram_clock.odb \
	    CLOCK_REPORT_DIR=$(SELFTEST_DIR)/clock_open > $(SELFTEST_DIR)/clock_open.log 2>&1; then \
	    echo "clock-report passed a tree with an open SRAM clock pin"; exit 1; fi
	grep -q "FAIL no clock arrival at" $(SELFTEST_DIR)/clock_open.log || { \
	    echo "clock-report failed on the open SRAM clock, but not for want of its arrival"; exit 1; }
	echo "clock-report failed as expected:"
	grep -m 1 "FAIL no clock tree" $(SELFTEST_DIR)/clock_placed.log
	grep -m 1 "FAIL no clock arrival at" $(SELFTEST_DIR)/clock_open.log

# ----------------------------------------------------------------------------
#  Utilization, SLVT share and pins
# ----------------------------------------------------------------------------

# $(call own_figures_run,STAGE,DEF) writes STAGE.log. FIGURES_CONFIG puts
# other settings files ahead of the layout's.
FIGURES_CONFIG    ?=
own_figures_run = $(FLOORPLAN_CHECK_ENV) $(if $(FIGURES_CONFIG),FLOW_CONFIG="$(FIGURES_CONFIG)") \
    FIGURES_STAGE=$(1) FIGURES_DEF=$(2) \
    timeout $(OWN_TIMEOUT) $(LAYOUT_RUN) $(OWN_SCRIPTS)/design_figures.tcl > $(FIGURES_DIR)/$(1).log 2>&1

design-figures:
	mkdir -p $(FIGURES_DIR)
	status=0; \
	$(call own_figures_run,placement,$(OWN_PLACED_DEF)) || status=1; \
	$(call own_figures_run,final,$(OWN_FINAL_DEF)) || status=1; \
	for stage in placement final; do \
	    grep -A 20 "^figure " $(FIGURES_DIR)/$$stage.log || tail -5 $(FIGURES_DIR)/$$stage.log; \
	done; \
	exit $$status

# A copy of the placed DEF with every RVT and LVT cell made SLVT, and the
# layout held to a die area bar below its own die
design-figures-selftest:
	mkdir -p $(SELFTEST_DIR)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)(L|R) /\1SL /' $(OWN_PLACED_DEF) \
	    > $(SELFTEST_DIR)/all_slvt.def
	if $(OWN_MAKE) design-figures OWN_FINAL_DEF=$(SELFTEST_DIR)/all_slvt.def \
	    FIGURES_DIR=$(SELFTEST_DIR)/figures_slvt > $(SELFTEST_DIR)/figures_slvt.log 2>&1; then \
	    echo "design-figures passed a layout of SLVT cells"; exit 1; fi
	grep -q "FAIL SLVT share" $(SELFTEST_DIR)/figures_slvt.log || { \
	    echo "design-figures failed, but not on the SLVT share"; exit 1; }
	echo "design-figures failed as expected:"
	grep -m 1 "FAIL SLVT share" $(SELFTEST_DIR)/figures_slvt.log
	echo "export FLOORPLAN_DIE_AREA_MAX = 20000" > $(SELFTEST_DIR)/small_die.mk
	if $(OWN_MAKE) design-figures FIGURES_DIR=$(SELFTEST_DIR)/figures_small_die \
	    FIGURES_CONFIG="$(SELFTEST_DIR)/small_die.mk $(LAYOUT_CONFIG) $(WDP_ROOT)/flow/config.mk" \
	    > $(SELFTEST_DIR)/figures_small_die.log 2>&1; then \
	    echo "design-figures passed the layout under a 20,000 um2 die bar"; exit 1; fi
	grep -q "FAIL die area" $(SELFTEST_DIR)/figures_small_die.log || { \
	    echo "design-figures failed, but not on the die area"; exit 1; }
	grep -m 1 "FAIL die area" $(SELFTEST_DIR)/figures_small_die.log
