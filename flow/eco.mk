# ============================================================================
#  eco.mk   Release 2.2: a metal-only ECO of the routed release 2.0 layout
# ============================================================================

# rtl/, tb/ and model/ stay at release 2.0, so that releases 2.0 and 2.1
# rebuild exactly. The release 2.2 change stands as patches in eco/, which
# are applied here to a copy under build/eco/src. The ECO's sign-off
# configuration (signoff/wdp_metal_eco.toml) reads the copy through
# eco/design.json.
ECO_SRC             := $(WDP_ROOT)/build/eco/src
ECO_PATCHES         := $(sort $(wildcard $(WDP_ROOT)/eco/*.patch))
ECO_CONFIG          := signoff/wdp_metal_eco.toml

ECO_STAMP           := $(WDP_ROOT)/build/eco/applied.sha256
ECO_INPUTS           = $(ECO_PATCHES) $(sort $(wildcard $(WDP_ROOT)/rtl/*.sv)) $(WDP_ROOT)/tb/wdp_tb.sv \
                       $(sort $(wildcard $(WDP_ROOT)/model/*.py $(WDP_ROOT)/model/tests/*.py))

.PHONY: eco-src eco-bench eco-mutants eco-model-test eco-bench-4state eco-force

eco-src: $(ECO_STAMP)

# The copy is made again when the checksums of its inputs or the list of
# patches change; only then does the stamp get a new date, so that the
# synthesis of the copy follows content, not dates.
$(ECO_STAMP): eco-force
	mkdir -p $(dir $@)
	cd $(WDP_ROOT) && sha256sum $(patsubst $(WDP_ROOT)/%,%,$(ECO_INPUTS)) > $@.new
	if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; exit 0; fi; \
	rm -rf $(ECO_SRC); \
	mkdir -p $(ECO_SRC); \
	cp -r $(WDP_ROOT)/rtl $(WDP_ROOT)/tb $(WDP_ROOT)/model $(ECO_SRC)/; \
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +; \
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { rm -f $@.new; exit 1; }; \
	done; \
	mv $@.new $@

# The bench of the ECO's configuration, as CI runs it
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco_bench

# The bench's mutants on the patched RTL
eco-mutants: eco-src
	signoff run $(ECO_CONFIG) --only mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco_mutants

# The reference model's tests on the patched copy
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -B -m pytest -q -p no:cacheprovider model/tests

# Every run of the patched bench in four states, as make bench-4state runs
# the release 2.0 bench
ECO_BENCH_FILES     := $(WDP_ROOT)/build/eco/bench.f
ECO_BENCH_TESTS     ?= $(BENCH4_TESTS) ue_seen

eco-bench-4state: eco-src
	sed -e 's#^rtl/#build/eco/src/rtl/#' -e 's#^tb/#build/eco/src/tb/#' $(WDP_ROOT)/tb/bench.f > $(ECO_BENCH_FILES)
	$(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco/bench.f \
	    BENCH4_DIR=build/eco/bench4 BENCH4_TESTS="$(ECO_BENCH_TESTS)"

# ----------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The ECO layout is proved against this netlist at sign-off, and the patch
# is read from its difference with the release 2.0 netlist. Only the
# sources differ from the release 2.0 synthesis.
ECO_SYNTH_DIR       := $(SYNTH_BUILD)/eco_synth
ECO_SYNTH_NETLIST   := $(ECO_SYNTH_DIR)/wdp.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP) $(FLOW_FUNC_SDC) $(FLOW_PHY_LIB_SS) $(WDP_ROOT)/tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=wdp \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS_SS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) SDFH*" SYNTH_BLACKBOXES=phy_dfi_dp \
	SYNTH_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" SYNTH_UNITS="$(SYNTH_UNITS_KEPT)" \
	SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

# The patch is generated from the release 2.0 layout's netlist and spare
# list and the netlist of the patched RTL, and committed. make eco-patch
# writes it again; the ECO's sign-off compares the two.
ECO_BASE_RESULTS    := $(SYNTH_BUILD)/results/asap7/wdp/base
ECO_PATCH           := $(WDP_ROOT)/eco/metal_patch.txt
ECO_PATCH_BUILT     := $(WDP_ROOT)/build/metal_eco/metal_patch.txt
ECO_PATCH_LIBS      := $(foreach vt,RVT LVT SLVT,"$(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_*")

ECO_TAPS            := $(WDP_ROOT)/build/metal_eco/taps.txt
ECO_TAP_SLACKS      := $(WDP_ROOT)/eco/tap_slacks.txt

.PHONY: eco-patch eco-patch-check eco-tap-slacks
eco_patch_args = --base-netlist $(ECO_BASE_RESULTS)/6_final.v \
    --base-def $(ECO_BASE_RESULTS)/6_final.def --eco-netlist $(ECO_SYNTH_NETLIST) \
    --spares $(WDP_ROOT)/release/spare_cells.txt --liberty $(ECO_PATCH_LIBS)
eco_patch_run = mkdir -p $(dir $(1)); \
    python3 -B $(WDP_ROOT)/scripts/eco_patch.py $(eco_patch_args) --tap-slacks $(ECO_TAP_SLACKS) --patch $(1)

# The taps of bits 1 and 9 are chosen by their setup slack on the release
# 2.0 layout, which is timed here and committed with the patch.
eco-tap-slacks: LAYOUT_THREADS = 4
eco-tap-slacks: $(ECO_SYNTH_NETLIST)
	mkdir -p $(dir $(ECO_TAPS))
	python3 -B $(WDP_ROOT)/scripts/eco_patch.py $(eco_patch_args) --taps $(ECO_TAPS)
	WDP_ROOT=$(WDP_ROOT) TAPS_FILE=$(ECO_TAPS) TAPS_SLACKS=$(ECO_TAP_SLACKS) \
	PATHS_LIBS="$(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)" PATHS_DB=$(ECO_BASE_RESULTS)/6_final.odb \
	PATHS_SPEF=$(ECO_BASE_RESULTS)/6_final.spef PATHS_SDC=$(FLOW_FUNC_SDC) \
	PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
	    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/eco_tap_slacks.tcl > $(dir $(ECO_TAPS))/tap_slacks.log 2>&1 || \
	    { tail -5 $(dir $(ECO_TAPS))/tap_slacks.log; exit 1; }
	grep "^eco_tap_slacks:" $(dir $(ECO_TAPS))/tap_slacks.log

eco-patch: $(ECO_SYNTH_NETLIST)
	$(call eco_patch_run,$(ECO_PATCH))

eco-patch-check:
	$(call eco_patch_run,$(ECO_PATCH_BUILT)) > $(dir $(ECO_PATCH_BUILT))/eco_patch.log
	tail -1 $(dir $(ECO_PATCH_BUILT))/eco_patch.log
	cmp $(ECO_PATCH) $(ECO_PATCH_BUILT) && echo "eco-patch-check: the committed patch is the generated one"

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

# The ECO starts from the final database of release 2.0, rebuilt from this
# checkout, whose DEF must be the released one. Its stage script writes the
# database that the stock final report reads, and the GDS follows as in
# the release 2.0 flow.
ECO_BUILD           := $(shell mkdir -p $(WDP_ROOT)/build/metal_eco/flow && cd $(WDP_ROOT)/build/metal_eco/flow && pwd -P)
ECO_RESULTS         := $(ECO_BUILD)/results/asap7/wdp/base
ECO_REPORTS         := $(ECO_BUILD)/reports/asap7/wdp/base
ECO_LOGS            := $(ECO_BUILD)/logs/asap7/wdp/base
ECO_START_DEF_SHA   := 9fd9dab013799820f95244d8a17fb9c17748eeb4671a1cdd249567179a815b58
ECO_ORFS             = $(MAKE) --no-print-directory -C $(ECO_BUILD) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(WDP_ROOT)/flow/config.mk WORK_HOME=$(ECO_BUILD) \
                       WDP_ROOT=$(WDP_ROOT) WDP_BUILD=$(ECO_BUILD) FLOW_VARIANT=base \
                       NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
                       METAL_ECO_PATCH=$(ECO_PATCH)

.PHONY: eco-layout eco-start
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_start.odb: $(ECO_BASE_RESULTS)/6_final.def
	echo "$(ECO_START_DEF_SHA)  $<" | sha256sum -c --quiet || { \
	    echo "eco: $< is not the release 2.0 layout"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $@
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_start.odb $(WDP_ROOT)/flow/metal_eco.tcl $(ECO_PATCH)
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco > /dev/null
	test -f $@ || { tail -20 $(ECO_LOGS)/6_0_metal_eco.log; exit 1; }
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	sed -n '/^Spare cells used/p;/^Nets routed again/p' $(ECO_REPORTS)/6_0_metal_eco.rpt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(WDP_ROOT)/scripts/gds_dates.py
	$(ECO_ORFS) do-gds
	python3 $(WDP_ROOT)/scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
#  New paths
# ----------------------------------------------------------------------------

# Setup and hold at the ends that the patch drives, and the tree arrival of
# the spare flops, one corner a session, on the parasitics of the ECO's
# sign-off run (or ECO_PATHS_SPEF_DIR).
ECO_SIGNOFF_OUT     := build/signoff/wdp-metal-eco
ECO_PATHS_SPEF_DIR  ?= $(WDP_ROOT)/$(ECO_SIGNOFF_OUT)/parasitics
ECO_PATHS_LIBS_SS   := $(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)
ECO_PATHS_LIBS_FF   := $(subst _SS_,_FF_,$(FLOW_CELL_LIBS_SS)) $(HANDOFF_MACRO_LIBS) $(WDP_ROOT)/views/phy_dfi_dp_ff.lib
ECO_SPARE_FLOPS      = $(shell sed -n 's/^connect \(spare_[^ ]*_flop\) D .*/\1/p' $(ECO_PATCH))
ECO_PATH_ENDS        = $(ECO_SPARE_FLOPS) $(foreach bit,0 1 9,u_regs.reg_rdata[$(bit)]$$_SDFFE_PP0P_)

# $(call eco_paths_run,CORNER)
eco_paths_run = test -f $(ECO_PATHS_SPEF_DIR)/$(1).spef || { echo "eco-paths: FAIL no $(ECO_PATHS_SPEF_DIR)/$(1).spef"; exit 1; }; \
    WDP_ROOT=$(WDP_ROOT) PATHS_CORNER=$(1) PATHS_LIBS="$(ECO_PATHS_LIBS_$(1))" PATHS_DB=$(ECO_RESULTS)/6_final.odb \
    PATHS_SPEF=$(ECO_PATHS_SPEF_DIR)/$(1).spef PATHS_SDC=$(FLOW_FUNC_SDC) \
    PATHS_FLOPS='$(ECO_PATH_ENDS)' PATHS_SPARE_FLOPS='$(ECO_SPARE_FLOPS)' \
    PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/eco_paths.tcl > $(ECO_LOGS)/eco_paths_$(1).log 2>&1 || \
    { tail -5 $(ECO_LOGS)/eco_paths_$(1).log; exit 1; }; \
    sed -n '/^corner /,/^Startpoint/p' $(ECO_LOGS)/eco_paths_$(1).log

.PHONY: eco-paths
eco-paths: LAYOUT_THREADS = 4
eco-paths:
	test -f $(ECO_RESULTS)/6_final.odb || { echo "eco-paths: FAIL no ECO layout"; exit 1; }
	$(call eco_paths_run,SS)
	$(call eco_paths_run,FF)

# ----------------------------------------------------------------------------
#  Hand-off views, own checks and sign-off
# ----------------------------------------------------------------------------

# The views, their checks and the own checks are those of release 2.0, made
# from the ECO layout into folders of its own. The pins, and so the LEF,
# are release 2.0's.
ECO_HANDOFF_DIR     := $(WDP_ROOT)/build/metal_eco/handoff
ECO_OWN_DIR         := $(WDP_ROOT)/build/metal_eco/own
ECO_REBUILT_DIR     := $(WDP_ROOT)/build/metal_eco/rebuilt
ECO_HANDOFF_ARGS     = HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_LOGS=$(ECO_LOGS) \
                       HANDOFF_CHECK_DIR=$(WDP_ROOT)/build/metal_eco/handoff_checks
ECO_OWN_ARGS         = OWN_NETLIST=$(ECO_RESULTS)/6_final.v OWN_CTS_DB=$(ECO_RESULTS)/6_final.odb \
                       OWN_CTS_SPEF=$(ECO_RESULTS)/6_final.spef OWN_FINAL_DEF=$(ECO_RESULTS)/6_final.def \
                       OWN_PLACED_DEF=$(ECO_BASE_RESULTS)/3_place.def \
                       OWN_RTL="$(filter-out %/phy_dfi_dp.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))" \
                       SCAN_SHIFT_DIR=$(ECO_OWN_DIR)/scan_shift RESET_CHECK_DIR=$(ECO_OWN_DIR)/reset_check \
                       CLOCK_REPORT_DIR=$(ECO_OWN_DIR)/clock_report FIGURES_DIR=$(ECO_OWN_DIR)/design_figures
ECO_MAKE             = $(MAKE) --no-print-directory -C $(WDP_ROOT)

.PHONY: eco-handoff eco-handoff-checks eco-own-checks eco-rebuilt-views eco-signoff

eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_MAKE) handoff $(ECO_HANDOFF_ARGS)

eco-handoff-checks:
	$(ECO_MAKE) handoff-checks $(ECO_HANDOFF_ARGS)

eco-own-checks: eco-src
	$(ECO_MAKE) own-checks $(ECO_OWN_ARGS)

eco-rebuilt-views:
	rm -rf $(ECO_REBUILT_DIR)
	mkdir -p $(ECO_REBUILT_DIR)/views
	python3 $(WDP_ROOT)/views/gen_phy_views.py --out $(ECO_REBUILT_DIR)/views

# Sign-off of the ECO layout, then its own checks: the patch against a
# fresh generation, the layers that differ from the release 2.0 GDS, and
# release 2.0's own checks on the ECO layout.
eco-signoff: eco-src $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.gds eco-handoff eco-rebuilt-views
	cd $(WDP_ROOT); status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(ECO_MAKE) eco-patch-check || status=1; \
	$(ECO_MAKE) gds-layers || status=1; \
	$(ECO_MAKE) eco-own-checks || status=1; \
	exit $$status

include $(WDP_ROOT)/flow/gds_layers.mk

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------

# The ECO's region with the used spares and the nets routed again marked,
# and the overflow of its incremental global route. Both read the ECO
# layout and build nothing.
ECO_PICTURE         := $(WDP_ROOT)/build/metal_eco/eco_region.png
ECO_PICTURE_AREA    := 60 86 132 128
ECO_RPT              = $(ECO_REPORTS)/6_0_metal_eco.rpt

.PHONY: eco-picture
eco-picture:
	test -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_RPT) || { \
	    echo "eco-picture: FAIL no ECO layout, and this target only reads results"; exit 1; }
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$(ECO_PICTURE) \
	    PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    PICTURE_CELLS="$$(sed -n 's/^use *//p' $(ECO_PATCH))" \
	    PICTURE_NETS="$$(sed -n '/^Nets routed again/,$$p' $(ECO_RPT) | sed -n 's/^  //p')" \
	    $(PICTURE_RUN) -gui $(WDP_ROOT)/flow/eco_picture.tcl > $(ECO_LOGS)/6_eco_picture.log 2>&1
	test -f $(ECO_PICTURE)
	echo "eco-picture: $(ECO_PICTURE)"

ECO_GRT_PNG         := $(WDP_ROOT)/build/metal_eco/grt_overflow.png
ECO_GRT_SUMMARY     := $(WDP_ROOT)/build/metal_eco/grt_overflow.txt

.PHONY: eco-grt-overflow
eco-grt-overflow:
	test -f $(ECO_RESULTS)/6_final.def -a -f $(ECO_LOGS)/6_0_metal_eco.log || { \
	    echo "eco-grt-overflow: FAIL no ECO layout, and this target only reads results"; exit 1; }
	command -v convert >/dev/null && test -f $(GRT_OVERFLOW_FONT) || { \
	    apt-get update -q && apt-get install -y -q imagemagick fonts-dejavu-core; }
	router=$$($(ROUTE_OVERFLOW) $(ECO_LOGS)/6_0_metal_eco.log $(ECO_REPORTS)/6_0_metal_eco_congestion.rpt); \
	python3 -B $(WDP_ROOT)/scripts/grt_overflow.py $(ECO_REPORTS)/6_0_metal_eco_congestion.rpt \
	    --router "$$router" --def $(ECO_RESULTS)/6_final.def --lef $(GRT_OVERFLOW_LEFS) \
	    --font $(GRT_OVERFLOW_FONT) --title "wdp-metal-eco, incremental global route" \
	    --png $(ECO_GRT_PNG) --summary $(ECO_GRT_SUMMARY)
	cat $(ECO_GRT_SUMMARY)
