# ============================================================================
#  flow.mk   Synthesis, layout, hand-off views and sign-off
# ============================================================================

WDP_ROOT            := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(WDP_ROOT)/tools/tools.mk

# Two layouts are built from one synthesis: release 2.0 (LAYOUT=wdp, the
# default) in the 5:3 outline, and its compact derivative (LAYOUT=compact)
# in a 4:3 outline. Each has its own settings, build folder, hand-off views
# and sign-off configuration; the scripts are shared and take the outline
# from the settings.
LAYOUT              ?= wdp
ifeq ($(LAYOUT),wdp)
LAYOUT_BUILD        := build
LAYOUT_CONFIG       := $(WDP_ROOT)/flow/config.mk
LAYOUT_NAME         := wdp
LAYOUT_SIGNOFF      := signoff/wdp.toml
else ifeq ($(LAYOUT),compact)
LAYOUT_BUILD        := build/compact
LAYOUT_CONFIG       := $(WDP_ROOT)/flow/config_compact.mk
LAYOUT_NAME         := wdp-compact
LAYOUT_SIGNOFF      := signoff/wdp_compact.toml
else
$(error LAYOUT=$(LAYOUT): the layouts are wdp and compact)
endif

# The build folders are taken by their real paths, because the equivalence
# check must not run through a link. Synthesis is the release 2.0 build's
# for both layouts.
WDP_BUILD           := $(shell mkdir -p $(WDP_ROOT)/$(LAYOUT_BUILD)/flow && cd $(WDP_ROOT)/$(LAYOUT_BUILD)/flow && pwd -P)
SYNTH_BUILD         := $(shell mkdir -p $(WDP_ROOT)/build/flow && cd $(WDP_ROOT)/build/flow && pwd -P)

LAYOUT_THREADS      ?= 8
SYNTH_THREADS       ?= 4

ASAP7_DIR           := $(FLOW_HOME)/platforms/asap7
FLOW_VARIANT        ?= base
FLOW_RESULTS        := $(WDP_BUILD)/results/asap7/wdp/$(FLOW_VARIANT)
FLOW_LOGS           := $(WDP_BUILD)/logs/asap7/wdp/$(FLOW_VARIANT)
FLOW_REPORTS        := $(WDP_BUILD)/reports/asap7/wdp/$(FLOW_VARIANT)
FLOW_PIN_ORDER      := $(WDP_BUILD)/pin_order.txt
FLOW_CORE_AREA      := $(shell sed -n 's/^export CORE_AREA *= *//p' $(WDP_ROOT)/flow/config.mk)
SYNTH_DIR           := $(SYNTH_BUILD)/synth
SYNTH_NETLIST       := $(SYNTH_DIR)/wdp.v

SYNTH_RTL           := $(sort $(wildcard $(WDP_ROOT)/rtl/*.sv))
FLOW_FUNC_SDC       := $(WDP_ROOT)/constraints/wdp_func.sdc
# The PHY abstract that the release 2.0 to 2.2 layouts were routed against
FLOW_PHY_LEF        := $(WDP_ROOT)/views/phy_dfi_dp_rel20.lef
FLOW_PHY_LIB_SS     := $(WDP_ROOT)/views/phy_dfi_dp_ss.lib

# ----------------------------------------------------------------------------
#  Cells
# ----------------------------------------------------------------------------

ASAP7_LIB_DIR       := $(ASAP7_DIR)/lib/NLDM
FLOW_CELL_LIBS_SS   := $(foreach vt,LVT RVT SLVT, \
                         $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                         $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                         $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                         $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                         $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FLOW_MACRO_LIBS_SS  := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib \
                       $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib \
                       $(FLOW_PHY_LIB_SS)

# Flops without a scan twin, negative-edge flops and latches are barred, so
# that every register can become an SDFH. Clock gates come from the RTL only.
# Synthesis also leaves the SDFH cells alone, which layout may resize.
# The platform bars the weakest drive strengths (xp and x1p) to ease
# congestion; this block routes with them, and they are the smallest gates,
# so they stay free. The delay cells (HB) stay barred until hold repair,
# which frees them, so that no repair or port buffer takes one for a buffer.
FLOW_NO_SCAN_CELLS  := DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx* SDFL*
FLOW_DONT_USE       := $(FLOW_NO_SCAN_CELLS) ICG* HB*_ASAP7*

SYNTH_UNITS_KEPT    := wdp_ingress wdp_queue wdp_read_tracker wdp_merge \
                       wdp_transcode wdp_read_return wdp_regs

# ----------------------------------------------------------------------------
#  Layout flow
# ----------------------------------------------------------------------------

# The netlist and SDC that synthesis hands over are never remade by the
# stock flow, so each stage below is started on its own.
FLOW_ORFS            = $(MAKE) --no-print-directory -C $(WDP_BUILD) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(LAYOUT_CONFIG) WORK_HOME=$(WDP_BUILD) \
                       WDP_ROOT=$(WDP_ROOT) WDP_BUILD=$(WDP_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
                       NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
                       CTS_ARGS="$(LAYOUT_CTS_ARGS)" ECO_HOLD_ARGS="$(LAYOUT_ECO_HOLD_ARGS)" \
                       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final gds pinorder equiv equiv-synth checks-selftest check-floorplan \
        check-floorplan-selftest picture final-picture flow-ci

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.def
place: $(FLOW_REPORTS)/3_checks.ok
pinorder: $(FLOW_PIN_ORDER)
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.def
gds: $(FLOW_RESULTS)/6_final.gds

# Everything that continuous integration runs of the flow, in order
flow-ci: place equiv check-floorplan check-floorplan-selftest checks-selftest

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

# The cell lists above are inputs of synthesis too, so this file is one.
$(SYNTH_NETLIST): $(SYNTH_RTL) $(FLOW_FUNC_SDC) $(FLOW_PHY_LIB_SS) $(WDP_ROOT)/tools/synth.tcl \
                  $(WDP_ROOT)/flow/flow.mk
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=wdp \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS_SS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) SDFH*" SYNTH_BLACKBOXES=phy_dfi_dp \
	SYNTH_SOURCES="$(SYNTH_RTL)" SYNTH_UNITS="$(SYNTH_UNITS_KEPT)" \
	SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	python3 $(WDP_ROOT)/scripts/synth_summary.py $(SYNTH_DIR)/synth.log \
	    --seq-lib $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	    --core-area $(FLOW_CORE_AREA) > $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(FLOW_FUNC_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth

# ----------------------------------------------------------------------------
#  Floorplan: outline, macros, scan flops, taps, power grid
# ----------------------------------------------------------------------------

FLOW_FLOORPLAN_SCRIPTS := $(addprefix $(WDP_ROOT)/flow/,config.mk layer_rc.tcl floorplan_setup.tcl \
                            macros.tcl scan_swap.tcl tapcell.tcl pdn.tcl) $(LAYOUT_CONFIG)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_FLOORPLAN_SCRIPTS) $(FLOW_PHY_LEF)
	$(FLOW_ORFS) do-floorplan

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_RESULTS)/2_floorplan.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
	    ODB_FILE=$< DEF_FILE=$@

# ----------------------------------------------------------------------------
#  Placement: scan chains, pins, global and detailed placement
# ----------------------------------------------------------------------------

FLOW_PLACE_SCRIPTS := $(addprefix $(WDP_ROOT)/flow/,scan_stitch.tcl pins.tcl place_setup.tcl ties.tcl detail_place_setup.tcl spares.tcl)

$(FLOW_PIN_ORDER): $(WDP_ROOT)/scripts/pin_order.py
	python3 $< $@ $(if $(filter compact,$(LAYOUT)),--layout $(LAYOUT_NAME))

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_PIN_ORDER) $(FLOW_PLACE_SCRIPTS) $(WDP_ROOT)/release/wdp.lef
	$(FLOW_ORFS) do-place

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def \
	    ODB_FILE=$< DEF_FILE=$@

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=3_write_verilog \
	    ODB_FILE=$< VERILOG_FILE=$@

# The design checks fail the flow on an unconstrained endpoint, an SDC line
# that matches nothing, an illegal macro or cell, or an open supply net.
$(FLOW_REPORTS)/3_checks.ok: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.def $(WDP_ROOT)/flow/checks.tcl \
                        $(WDP_ROOT)/signoff/wdp_common.toml
	rm -f $@
	$(FLOW_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks \
	    CHECK_SDC=$(FLOW_FUNC_SDC) CHECK_REPORTS=$(FLOW_REPORTS)
	touch $@

# Each kind of fault put into a copy of the loaded design must be reported.
checks-selftest: $(FLOW_RESULTS)/3_place.odb $(WDP_ROOT)/flow/checks.tcl
	if $(FLOW_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks_selftest \
	    CHECK_SDC=$(FLOW_FUNC_SDC) CHECK_REPORTS=$(FLOW_REPORTS) CHECK_FAULTS=1 > /dev/null 2>&1; \
	then echo "design checks passed a faulty design"; exit 1; fi
	for fault in "SDC query matches nothing" "check_setup: .*unconstrained" "macros .* overlap" \
	    "[0-9]* supply pins are not on a supply net"; do \
	    grep -q "FAIL $$fault" $(FLOW_LOGS)/3_checks_selftest.log || { echo "missed: $$fault"; exit 1; }; \
	done
	grep "^FAIL" $(FLOW_LOGS)/3_checks_selftest.log | cut -c1-100 | sort -u | awk 'NR <= 20' 

# ----------------------------------------------------------------------------
#  Clock tree, routing and finish
# ----------------------------------------------------------------------------

FLOW_CTS_SCRIPTS := $(addprefix $(WDP_ROOT)/flow/,cts_setup.tcl gate_clones.tcl cts_finish.tcl clock_taps.tcl layer_rc.tcl \
                      hold_cells.tcl)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_CTS_SCRIPTS) $(FLOW_FUNC_SDC) $(WDP_ROOT)/tools/tools.mk
	$(FLOW_ORFS) do-cts

# Global routing alone, to judge a floorplan before detailed routing
.PHONY: grt
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(WDP_ROOT)/flow/route_setup.tcl $(WDP_ROOT)/flow/route_finish.tcl \
                             $(WDP_ROOT)/flow/hold_cells.tcl
	$(FLOW_ORFS) do-grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(WDP_ROOT)/flow/route_setup.tcl $(WDP_ROOT)/flow/route_finish.tcl \
                            $(WDP_ROOT)/flow/hold_cells.tcl
	$(FLOW_ORFS) do-route

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb $(WDP_ROOT)/flow/eco.tcl $(WDP_ROOT)/flow/clock_taps.tcl $(WDP_ROOT)/tools/tools.mk \
                            $(WDP_ROOT)/flow/hold_cells.tcl
	$(FLOW_ORFS) do-finish

# The merge writes the time it ran into the GDS, so its dates are set to a
# fixed one, and a rebuild of the same layout gives the same checksum. A file
# whose dates could not be set is removed, so that make merges it again.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def $(WDP_ROOT)/scripts/gds_dates.py
	$(FLOW_ORFS) do-gds
	python3 $(WDP_ROOT)/scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# A GDS cut in half, a record of odd length and a BGNLIB of 4-byte data must
# each fail for its own reason, and a second run must leave the file as it is.
GDS_SELFTEST_DIR    := $(WDP_BUILD)/gds_dates_selftest

.PHONY: gds-dates-selftest
gds-dates-selftest: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(GDS_SELFTEST_DIR)
	mkdir -p $(GDS_SELFTEST_DIR)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(GDS_SELFTEST_DIR)/truncated.gds
	cp $< $(GDS_SELFTEST_DIR)/odd_length.gds
	printf '\x00\x1b' | dd of=$(GDS_SELFTEST_DIR)/odd_length.gds bs=1 seek=6 conv=notrunc status=none
	cp $< $(GDS_SELFTEST_DIR)/wide_dates.gds
	printf '\x03' | dd of=$(GDS_SELFTEST_DIR)/wide_dates.gds bs=1 seek=9 conv=notrunc status=none
	for fault in "truncated:(runs past the end|without ENDLIB)" "odd_length:record 0x01 at byte 6 has length 27" \
	             "wide_dates:record 0x01 at byte 6 has data type 3 and length 28"; do \
	    name=$${fault%%:*}; expected=$${fault#*:}; log=$(GDS_SELFTEST_DIR)/$$name.log; \
	    if python3 $(WDP_ROOT)/scripts/gds_dates.py $(GDS_SELFTEST_DIR)/$$name.gds > $$log 2>&1; then \
	        echo "gds_dates passed the $$name GDS"; exit 1; fi; \
	    grep -Eq "^gds_dates: FAIL .*$$expected" $$log || { \
	        cat $$log; echo "gds_dates failed on the $$name GDS, but not with '$$expected'"; exit 1; }; \
	    echo "gds_dates failed as expected on the $$name GDS:"; \
	    cat $$log; \
	done
	cp $< $(GDS_SELFTEST_DIR)/again.gds
	python3 $(WDP_ROOT)/scripts/gds_dates.py $(GDS_SELFTEST_DIR)/again.gds
	cmp $< $(GDS_SELFTEST_DIR)/again.gds
	echo "gds_dates left the dated GDS as it was"
	rm -f $(GDS_SELFTEST_DIR)/*.gds

# ----------------------------------------------------------------------------
#  Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR         := $(WDP_ROOT)/$(LAYOUT_BUILD)/handoff
HANDOFF_RESULTS     := $(FLOW_RESULTS)
HANDOFF_LOGS        := $(FLOW_LOGS)
HANDOFF_MACRO_LIBS  := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
HANDOFF_LIBS_ss     := $(FLOW_CELL_LIBS_SS) $(HANDOFF_MACRO_LIBS) $(FLOW_PHY_LIB_SS)
HANDOFF_LIBS_tt     := $(subst _SS_,_TT_,$(FLOW_CELL_LIBS_SS)) $(HANDOFF_MACRO_LIBS) $(WDP_ROOT)/views/phy_dfi_dp_tt.lib
HANDOFF_LIBS_ff     := $(subst _SS_,_FF_,$(FLOW_CELL_LIBS_SS)) $(HANDOFF_MACRO_LIBS) $(WDP_ROOT)/views/phy_dfi_dp_ff.lib
HANDOFF_VIEWS       := $(addprefix $(HANDOFF_DIR)/,wdp.gds wdp.lef wdp_ss.lib wdp_tt.lib wdp_ff.lib \
                         wdp.v wdp.spef wdp_func.sdc wdp_shift.sdc pin_order.txt spare_cells.txt \
                         phy_dfi_dp.lef phy_dfi_dp_ss.lib phy_dfi_dp_tt.lib phy_dfi_dp_ff.lib)

HANDOFF_RUN          = VIEW_DB=$(HANDOFF_RESULTS)/6_final.odb VIEW_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
                       LAYER_PARASITICS_FILE=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
                       $(LAYOUT_RUN) $(WDP_ROOT)/flow/views.tcl

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/wdp.gds: $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/wdp.v: $(HANDOFF_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.v $@

$(HANDOFF_DIR)/wdp.spef: $(HANDOFF_RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.spef $@

$(HANDOFF_DIR)/wdp.lef: $(HANDOFF_RESULTS)/6_final.def $(WDP_ROOT)/flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_KIND=lef VIEW_OUT=$@ VIEW_LIBS="$(HANDOFF_LIBS_tt)" $(HANDOFF_RUN) > $(HANDOFF_LOGS)/handoff_lef.log 2>&1

# Each corner is written in a session of its own, because a model written
# with several corners loaded takes the slow clock-to-output at every one.
$(HANDOFF_DIR)/wdp_%.lib: $(HANDOFF_RESULTS)/6_final.def $(FLOW_FUNC_SDC) $(WDP_ROOT)/flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	SCAN_EN=0 VIEW_KIND=liberty VIEW_OUT=$@ VIEW_LIBS="$(HANDOFF_LIBS_$*)" VIEW_SDC=$(FLOW_FUNC_SDC) \
	    $(HANDOFF_RUN) > $(HANDOFF_LOGS)/handoff_$*_lib.log 2>&1

$(HANDOFF_DIR)/wdp_func.sdc: $(HANDOFF_RESULTS)/6_final.def $(FLOW_FUNC_SDC) $(WDP_ROOT)/flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	SCAN_EN=0 VIEW_KIND=sdc VIEW_OUT=$@ VIEW_LIBS="$(HANDOFF_LIBS_ss)" VIEW_SDC=$(FLOW_FUNC_SDC) \
	    $(HANDOFF_RUN) > $(HANDOFF_LOGS)/handoff_func_sdc.log 2>&1

$(HANDOFF_DIR)/wdp_shift.sdc: $(HANDOFF_RESULTS)/6_final.def $(WDP_ROOT)/constraints/wdp_shift.sdc $(WDP_ROOT)/flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_KIND=sdc VIEW_OUT=$@ VIEW_LIBS="$(HANDOFF_LIBS_ss)" VIEW_SDC=$(WDP_ROOT)/constraints/wdp_shift.sdc \
	    $(HANDOFF_RUN) > $(HANDOFF_LOGS)/handoff_shift_sdc.log 2>&1

$(HANDOFF_DIR)/spare_cells.txt: $(HANDOFF_RESULTS)/6_final.def $(WDP_ROOT)/flow/views.tcl
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_KIND=spares VIEW_OUT=$@ VIEW_LIBS="$(HANDOFF_LIBS_tt)" $(HANDOFF_RUN) > $(HANDOFF_LOGS)/handoff_spares.log 2>&1

$(HANDOFF_DIR)/pin_order.txt: $(FLOW_PIN_ORDER)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/phy_dfi_dp%: $(WDP_ROOT)/views/phy_dfi_dp%
	mkdir -p $(@D)
	cp $< $@

# The manifest, the LEF and Liberty checks of the views, and the cell counts
# by class of each stage
include $(WDP_ROOT)/flow/handoff_checks.mk
include $(WDP_ROOT)/flow/cell_classes.mk

# ----------------------------------------------------------------------------
#  Reports
# ----------------------------------------------------------------------------

# Pictures and reports read the results as they stand and build nothing,
# so they list no result as a prerequisite: make would remake a result that
# is older than its scripts, and a report would then start the flow.
# $(call flow_inputs,TARGET,FILES) stops the recipe at the first missing file.
flow_inputs = for file in $(2); do test -f $$file || { \
    echo "$(1): FAIL $$file is missing, and this target only reads results"; exit 1; }; done

FLOW_FINAL_TIMING   := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef

# Clock arrivals at both ends of the worst setup paths of the final layout
PATHS_COUNT         ?= 12

.PHONY: path-clocks
path-clocks:
	$(call flow_inputs,path-clocks,$(FLOW_FINAL_TIMING))
	PATHS_LIBS="$(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)" PATHS_DB=$(FLOW_RESULTS)/6_final.odb \
	PATHS_SPEF=$(FLOW_RESULTS)/6_final.spef PATHS_SDC=$(FLOW_FUNC_SDC) PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/path_clocks.tcl > $(WDP_BUILD)/path_clocks.log 2>&1 || \
	    { tail -5 $(WDP_BUILD)/path_clocks.log; exit 1; }
	sed -n '/^slack /,$$p' $(WDP_BUILD)/path_clocks.log

# Setup of the register-file clock gates' enables at SS, against each
# gate's own clock arrival, on the extracted layout
.PHONY: gate-enables
gate-enables:
	$(call flow_inputs,gate-enables,$(FLOW_FINAL_TIMING))
	PATHS_LIBS="$(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)" PATHS_DB=$(FLOW_RESULTS)/6_final.odb \
	PATHS_SPEF=$(FLOW_RESULTS)/6_final.spef PATHS_SDC=$(FLOW_FUNC_SDC) \
	PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/gate_enables.tcl > $(WDP_BUILD)/gate_enables.log 2>&1 || \
	    { tail -5 $(WDP_BUILD)/gate_enables.log; exit 1; }
	sed -n '/^clock gate /,$$p' $(WDP_BUILD)/gate_enables.log

# Worst setup path of each path class of the final layout at SS, with the
# reports in build/flow/class_paths
.PHONY: class-paths
class-paths:
	$(call flow_inputs,class-paths,$(FLOW_FINAL_TIMING))
	PATHS_LIBS="$(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)" PATHS_DB=$(FLOW_RESULTS)/6_final.odb \
	PATHS_SPEF=$(FLOW_RESULTS)/6_final.spef PATHS_SDC=$(FLOW_FUNC_SDC) PATHS_OUT=$(WDP_BUILD)/class_paths \
	PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/class_paths.tcl > $(WDP_BUILD)/class_paths.log 2>&1 || \
	    { tail -5 $(WDP_BUILD)/class_paths.log; exit 1; }
	sed -n '/^class /,$$p' $(WDP_BUILD)/class_paths.log

# The same on the globally routed layout, to judge a floorplan
.PHONY: class-paths-grt
class-paths-grt:
	$(call flow_inputs,class-paths-grt,$(FLOW_RESULTS)/5_1_grt.odb)
	PATHS_LIBS="$(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)" PATHS_DB=$(FLOW_RESULTS)/5_1_grt.odb \
	PATHS_SPEF= PATHS_SDC=$(FLOW_FUNC_SDC) PATHS_OUT=$(WDP_BUILD)/class_paths_grt \
	PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/class_paths.tcl > $(WDP_BUILD)/class_paths_grt.log 2>&1 || \
	    { tail -5 $(WDP_BUILD)/class_paths_grt.log; exit 1; }
	sed -n '/^class /,$$p' $(WDP_BUILD)/class_paths_grt.log

# Workload power of the final layout at 833 and 937 ps, from the activity of
# sign-off's power check, with the same workload cycle for cycle
POWER_ACTIVITY      ?= $(WDP_ROOT)/build/signoff/$(LAYOUT_NAME)/activity/activity.tcl
POWER_PERIODS_PS    ?= 833 937

.PHONY: power-periods
power-periods:
	$(call flow_inputs,power-periods,$(FLOW_FINAL_TIMING))
	test -f $(POWER_ACTIVITY) || { echo "power-periods: FAIL no activity file $(POWER_ACTIVITY)"; exit 1; }
	POWER_LIBS="$(HANDOFF_LIBS_tt)" POWER_DB=$(FLOW_RESULTS)/6_final.odb POWER_SPEF=$(FLOW_RESULTS)/6_final.spef \
	POWER_SDC=$(FLOW_FUNC_SDC) POWER_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl POWER_ACTIVITY=$(POWER_ACTIVITY) \
	POWER_WORKLOAD_PS=833 POWER_PERIODS_PS="$(POWER_PERIODS_PS)" PLATFORM_DIR=$(ASAP7_DIR) \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/power_periods.tcl > $(WDP_BUILD)/power_periods.log 2>&1 || \
	    { tail -5 $(WDP_BUILD)/power_periods.log; exit 1; }
	awk '/^power_periods: period/ { period = $$3 } /^Total / { count++; printf "power at %s ps: %.2f mW from Liberty\n", period, 1000 * $$5 } \
	    END { if (count != $(words $(POWER_PERIODS_PS))) { print "power-periods: FAIL " count " power reports"; exit 1 } }' \
	    $(WDP_BUILD)/power_periods.log

# Overflow of the global route by GCell. The first global route of the
# global-route stage is repeated on the tree stage's database, in a folder
# of its own, and its congestion report and GCell usage are drawn.
GRT_OVERFLOW_DIR     := $(WDP_BUILD)/grt_overflow
GRT_OVERFLOW_THREADS ?= 4
GRT_OVERFLOW_INPUTS  := $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(FLOW_LOGS)/5_1_grt.log
GRT_OVERFLOW_FONT    := /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf
GRT_OVERFLOW_LEFS    := $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(FLOW_PHY_LEF)

.PHONY: grt-overflow
grt-overflow: LAYOUT_THREADS = $(GRT_OVERFLOW_THREADS)
grt-overflow:
	$(call flow_inputs,grt-overflow,$(GRT_OVERFLOW_INPUTS))
	command -v convert >/dev/null && test -f $(GRT_OVERFLOW_FONT) || { \
	    apt-get update -q && apt-get install -y -q imagemagick fonts-dejavu-core; }
	rm -rf $(GRT_OVERFLOW_DIR)
	mkdir -p $(GRT_OVERFLOW_DIR)
	$(FLOW_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/grt_overflow.tcl RUN_LOG_NAME_STEM=grt_overflow \
	    LOG_DIR=$(GRT_OVERFLOW_DIR) REPORTS_DIR=$(GRT_OVERFLOW_DIR) GRT_OVERFLOW_DIR=$(GRT_OVERFLOW_DIR) \
	    > /dev/null 2>&1 || { tail -20 $(GRT_OVERFLOW_DIR)/grt_overflow.log; exit 1; }
	router=$$($(ROUTE_OVERFLOW) $(GRT_OVERFLOW_DIR)/grt_overflow.log $(GRT_OVERFLOW_DIR)/congestion.rpt); \
	stage=$$($(ROUTE_OVERFLOW) $(FLOW_LOGS)/5_1_grt.log $(FLOW_REPORTS)/congestion.rpt); \
	python3 -B $(WDP_ROOT)/scripts/grt_overflow.py $(GRT_OVERFLOW_DIR)/congestion.rpt \
	    --router "$$router" --expect $${stage% stale} --usage $(GRT_OVERFLOW_DIR)/gcells.txt \
	    --font $(GRT_OVERFLOW_FONT) --title "$(LAYOUT_NAME), first global route of 4_cts.odb" \
	    --png $(WDP_BUILD)/grt_overflow.png --summary $(WDP_BUILD)/grt_overflow.txt
	cat $(WDP_BUILD)/grt_overflow.txt

# A report short of a marker, a stage log with another total, a missing
# report, markers beside a zero total, a line that the reader cannot take,
# GCell usage against a zero total and a marker moved to another GCell must
# each fail for its own reason. Markers of an earlier route beside a zero
# total must give "no overflow".
GRT_SELFTEST_DIR     := $(GRT_OVERFLOW_DIR)/selftest
grt_overflow_run      = python3 -B $(WDP_ROOT)/scripts/grt_overflow.py $(1) --usage $(GRT_OVERFLOW_DIR)/gcells.txt \
                        --font $(GRT_OVERFLOW_FONT) --png $(GRT_SELFTEST_DIR)/$(2).png --summary $(GRT_SELFTEST_DIR)/$(2).txt

.PHONY: grt-overflow-selftest
grt-overflow-selftest:
	test -f $(GRT_OVERFLOW_DIR)/gcells.txt || { echo "grt-overflow-selftest: run grt-overflow first"; exit 1; }
	$(ROUTE_OVERFLOW) --selftest
	rm -rf $(GRT_SELFTEST_DIR)
	mkdir -p $(GRT_SELFTEST_DIR)
	total=$$($(ROUTE_OVERFLOW) $(GRT_OVERFLOW_DIR)/grt_overflow.log $(GRT_OVERFLOW_DIR)/congestion.rpt); \
	awk 'NR > 4' $(GRT_OVERFLOW_DIR)/congestion.rpt > $(GRT_SELFTEST_DIR)/short.rpt; \
	sed '3s/ usage:/ use:/' $(GRT_OVERFLOW_DIR)/congestion.rpt > $(GRT_SELFTEST_DIR)/unparsed.rpt; \
	sed '4s/(/(1/' $(GRT_OVERFLOW_DIR)/congestion.rpt > $(GRT_SELFTEST_DIR)/moved.rpt; \
	for fault in "short:$(GRT_SELFTEST_DIR)/short.rpt:$$total::sums to [0-9]* tracks, the router gave $$total" \
	             "other_stage:$(GRT_OVERFLOW_DIR)/congestion.rpt:$$total:--expect $$((total + 1)):the route gave $$total tracks, the stage log $$((total + 1))" \
	             "missing:$(GRT_SELFTEST_DIR)/missing.rpt:$$total::no report .*, and the router gave $$total tracks" \
	             "zero:$(GRT_OVERFLOW_DIR)/congestion.rpt:0::holds [0-9]* markers, and the router gave 0 tracks" \
	             "unparsed:$(GRT_SELFTEST_DIR)/unparsed.rpt:$$total::unparsed line in a marker" \
	             "layers:$(GRT_OVERFLOW_DIR)/congestion.rpt:0 stale::sums to [0-9]* tracks over the layers, the router gave 0" \
	             "moved:$(GRT_SELFTEST_DIR)/moved.rpt:$$total::has [0-9]* tracks in the report and [0-9]* in the GCell usage"; do \
	    IFS=: read -r name report router extra expected <<< "$$fault"; \
	    log=$(GRT_SELFTEST_DIR)/$$name.log; \
	    if $(call grt_overflow_run,$$report,$$name) --router "$$router" $$extra > $$log 2>&1; then \
	        echo "grt_overflow passed the $$name case"; exit 1; fi; \
	    grep -Eq "^grt_overflow: FAIL .*$$expected" $$log || { \
	        cat $$log; echo "grt_overflow failed on the $$name case, but not with '$$expected'"; exit 1; }; \
	    echo "grt_overflow failed as expected on the $$name case:"; \
	    cat $$log; \
	done
	python3 -B $(WDP_ROOT)/scripts/grt_overflow.py $(GRT_OVERFLOW_DIR)/congestion.rpt --router "0 stale" \
	    --def $(FLOW_RESULTS)/3_place.def --lef $(GRT_OVERFLOW_LEFS) --font $(GRT_OVERFLOW_FONT) \
	    --png $(GRT_SELFTEST_DIR)/stale.png --summary $(GRT_SELFTEST_DIR)/stale.txt
	grep -qx "no overflow" $(GRT_SELFTEST_DIR)/stale.txt
	echo "grt_overflow drew an earlier route's markers beside a zero total as:"
	sed -n '/^no overflow/,$$p' $(GRT_SELFTEST_DIR)/stale.txt

# ----------------------------------------------------------------------------
#  Equivalence with the RTL
# ----------------------------------------------------------------------------

FLOW_EQUIV_ARGS = --stages $(SYNTH_DIR)/stages --threads $(SYNTH_THREADS) \
             --libs $(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS) --sources $(SYNTH_RTL)

equiv: $(FLOW_RESULTS)/3_place.v $(SYNTH_NETLIST)
	$(EQUIV_RUN) --work $(WDP_BUILD)/equiv_place --netlist $< $(FLOW_EQUIV_ARGS)

equiv-synth: $(SYNTH_NETLIST)
	$(EQUIV_RUN) --work $(WDP_BUILD)/equiv_synth --netlist $< $(FLOW_EQUIV_ARGS)

# ----------------------------------------------------------------------------
#  Floorplan and scan check
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK_ENV = WDP_ROOT=$(WDP_ROOT) PIN_ORDER_FILE=$(FLOW_PIN_ORDER) \
            FLOW_CONFIG="$(LAYOUT_CONFIG) $(filter-out $(LAYOUT_CONFIG),$(WDP_ROOT)/flow/config.mk)" \
            TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
            CELL_LEFS="$(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(FLOW_PHY_LEF)"

check-floorplan: $(FLOW_RESULTS)/3_place.def $(FLOW_PIN_ORDER) $(SYNTH_NETLIST)
	$(FLOORPLAN_CHECK_ENV) CHECK_DEF=$< SYNTH_SUMMARY=$(SYNTH_DIR)/summary.txt \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/check_floorplan.tcl

# The check must fail on a copy of the placed DEF with one north pin moved,
# and on the placed DEF held to the other layout's bars, for its outline.
FLOORPLAN_OTHER_CONFIG = $(WDP_ROOT)/flow/$(if $(filter compact,$(LAYOUT)),config.mk,config_compact.mk)

check-floorplan-selftest: $(FLOW_RESULTS)/3_place.def $(FLOW_PIN_ORDER) $(SYNTH_NETLIST)
	python3 $(WDP_ROOT)/scripts/move_pin.py $< $(WDP_BUILD)/moved_pin.def ch0_wr_data[8]
	if $(FLOORPLAN_CHECK_ENV) CHECK_DEF=$(WDP_BUILD)/moved_pin.def SYNTH_SUMMARY=$(SYNTH_DIR)/summary.txt \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/check_floorplan.tcl > $(WDP_BUILD)/moved_pin.log 2>&1; \
	then echo "check-floorplan passed a moved pin"; exit 1; \
	else grep "FAIL" $(WDP_BUILD)/moved_pin.log; fi
	if $(FLOORPLAN_CHECK_ENV) FLOW_CONFIG="$(FLOORPLAN_OTHER_CONFIG) $(WDP_ROOT)/flow/config.mk" CHECK_DEF=$< \
	    SYNTH_SUMMARY=$(SYNTH_DIR)/summary.txt $(LAYOUT_RUN) $(WDP_ROOT)/scripts/check_floorplan.tcl \
	    > $(WDP_BUILD)/other_bars.log 2>&1; \
	then echo "check-floorplan passed the layout under the bars of $(notdir $(FLOORPLAN_OTHER_CONFIG))"; exit 1; fi
	for fault in "rows span" "core aspect ratio .* is outside" "starting utilization .* is outside"; do \
	    grep -q "FAIL $$fault" $(WDP_BUILD)/other_bars.log || { \
	        echo "check-floorplan missed '$$fault' under the bars of $(notdir $(FLOORPLAN_OTHER_CONFIG))"; exit 1; }; \
	done
	grep "FAIL" $(WDP_BUILD)/other_bars.log

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

# The pictures are drawn again on every call, from the DEFs as they stand.
picture:
	$(call flow_inputs,picture,$(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/2_floorplan.def)
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(WDP_BUILD)/place.png \
	    $(PICTURE_RUN) $(WDP_ROOT)/flow/picture.tcl > $(FLOW_LOGS)/3_picture.log 2>&1
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$(FLOW_RESULTS)/2_floorplan.def PICTURE_PNG=$(WDP_BUILD)/floorplan.png \
	    $(PICTURE_RUN) $(WDP_ROOT)/flow/picture.tcl > $(FLOW_LOGS)/2_picture.log 2>&1

# Small picture of the routed layout for the run records
final-picture:
	$(call flow_inputs,final-picture,$(FLOW_RESULTS)/6_final.def)
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(WDP_BUILD)/final.png \
	    PICTURE_PIXELS=400 $(PICTURE_RUN) $(WDP_ROOT)/flow/picture.tcl > $(FLOW_LOGS)/6_picture.log 2>&1

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------

# The project's own checks come from an include of their own, and judge the
# final layout here. Without the include, own-checks has no rule and
# sign-off fails.
OWN_NETLIST         := $(FLOW_RESULTS)/6_final.v
OWN_CTS_DB          := $(FLOW_RESULTS)/6_final.odb
OWN_CTS_SPEF        := $(FLOW_RESULTS)/6_final.spef
-include $(wildcard $(WDP_ROOT)/flow/own_checks.mk)

SIGNOFF_OUT         := build/signoff/$(LAYOUT_NAME)
SIGNOFF_ARGS        ?=

# The PHY views are generated again, so that sign-off holds the committed
# ones to the generator's output, and the released block views to the
# hand-off views. Each layout has its own copy, so that both can be signed
# off at once.
REBUILT_DIR         := $(WDP_ROOT)/$(LAYOUT_BUILD)/rebuilt

.PHONY: signoff rebuilt-views
rebuilt-views:
	rm -rf $(REBUILT_DIR)
	mkdir -p $(REBUILT_DIR)/views
	python3 $(WDP_ROOT)/views/gen_phy_views.py --out $(REBUILT_DIR)/views

signoff: $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/3_place.def $(SYNTH_NETLIST) \
         handoff rebuilt-views
	cd $(WDP_ROOT); status=0; \
	signoff run $(LAYOUT_SIGNOFF) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -C $(WDP_ROOT) own-checks || status=1; \
	exit $$status
