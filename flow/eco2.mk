# ============================================================================
#  eco2.mk   Release 2.3: metal ECO of the release 2.2 layout
# ============================================================================

# Release 2.3 stands as patches in eco2/, applied after the release 2.2
# patches in eco/ to a copy under build/eco2/src. The copy under
# build/eco2/before takes the release 2.3 bench and model but the release
# 2.2 RTL, so that the new tests can be run against the faults they catch.
ECO2_SRC            := $(WDP_ROOT)/build/eco2/src
ECO2_BEFORE         := $(WDP_ROOT)/build/eco2/before
ECO2_PATCHES        := $(sort $(wildcard $(WDP_ROOT)/eco2/*.patch))
ECO2_CONFIG         := signoff/wdp_metal_eco2.toml
ECO2_INPUTS          = $(ECO_INPUTS) $(ECO2_PATCHES)

.PHONY: eco2-src eco2-before eco2-bench eco2-mutants eco2-model-test eco2-bench-4state \
        eco2-bench-before eco2-ci

eco2-src: $(ECO2_SRC)/applied.sha256
eco2-before: $(ECO2_BEFORE)/applied.sha256

# $(call eco2_copy,STAMP,PATCHES): the copy is made again only when the
# checksums of its inputs change, so that its synthesis follows content.
eco2_copy = mkdir -p $(dir $(1)); \
    cd $(WDP_ROOT) && sha256sum $(patsubst $(WDP_ROOT)/%,%,$(ECO2_INPUTS)) > $(1).new; \
    if cmp -s $(1).new $(1); then rm $(1).new; exit 0; fi; \
    rm -rf $(dir $(1)); mkdir -p $(dir $(1)); \
    cp -r $(WDP_ROOT)/rtl $(WDP_ROOT)/tb $(WDP_ROOT)/model $(dir $(1)); \
    find $(dir $(1)) -name __pycache__ -prune -exec rm -rf {} +; \
    for patch in $(ECO_PATCHES) $(2); do \
        echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
        patch -p1 --no-backup-if-mismatch -d $(dir $(1)) < $$patch || exit 1; \
    done; \
    sha256sum $(patsubst $(WDP_ROOT)/%,%,$(ECO2_INPUTS)) > $(1)

$(ECO2_SRC)/applied.sha256: eco-force
	$(call eco2_copy,$@,$(ECO2_PATCHES))

$(ECO2_BEFORE)/applied.sha256: eco-force
	$(call eco2_copy,$@,$(filter-out %/rtl.patch,$(ECO2_PATCHES)))

# The bench of the configuration, as CI runs it
eco2-bench: eco2-src
	signoff run $(ECO2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco2_bench

eco2-mutants: eco2-src
	signoff run $(ECO2_CONFIG) --only mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco2_mutants

eco2-model-test: eco2-src
	cd $(ECO2_SRC) && $(PYTHON) -B -m pytest -q -p no:cacheprovider model/tests

# Every run of the bench in four states, with the delivered MERGE_ENTRIES and
# again with the smallest, 16. The sign-off bench may not override the
# design's parameters, so the second run takes a copy of the RTL whose
# default is 16, and the testbench checks PARAMS against +merge_entries.
ECO2_BENCH_TESTS    ?= $(BENCH4_TESTS) ue_seen poison_failed status_handler
ECO2_BENCH16_TESTS  ?= $(ECO2_BENCH_TESTS)
ECO2_SRC16          := $(WDP_ROOT)/build/eco2/src16

eco2-bench-4state: eco2-src
	sed -e 's#^rtl/#build/eco2/src/rtl/#' -e 's#^tb/#build/eco2/src/tb/#' $(WDP_ROOT)/tb/bench.f \
	    > $(WDP_ROOT)/build/eco2/bench.f
	$(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco2/bench.f \
	    BENCH4_DIR=build/eco2/bench4 BENCH4_TESTS="$(ECO2_BENCH_TESTS)"
	rm -rf $(ECO2_SRC16)
	mkdir -p $(ECO2_SRC16)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC16)/
	sed -i 's/^\(  parameter int MERGE_ENTRIES = \)48$$/\116/' $(ECO2_SRC16)/rtl/wdp.sv
	grep -q '^  parameter int MERGE_ENTRIES = 16$$' $(ECO2_SRC16)/rtl/wdp.sv || { \
	    echo "eco2-bench-4state: FAIL no MERGE_ENTRIES default of 48 in wdp.sv to set to 16"; exit 1; }
	{ sed -e 's#^rtl/#build/eco2/src16/rtl/#' -e 's#^tb/#build/eco2/src/tb/#' $(WDP_ROOT)/tb/bench.f; \
	    echo "+merge_entries=16"; } > $(WDP_ROOT)/build/eco2/bench16.f
	$(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco2/bench16.f \
	    BENCH4_DIR=build/eco2/bench4_16 BENCH4_TESTS="$(ECO2_BENCH16_TESTS)"

# The new runs on the release 2.2 RTL, which must fail. Only a run that ends
# with a failed part counts, because a crash, a time-out or an unknown run
# name shows nothing of the faults.
ECO2_BEFORE_TESTS   ?= poison_failed status_handler

eco2-bench-before: eco2-before
	sed -e 's#^rtl/#build/eco2/before/rtl/#' -e 's#^tb/#build/eco2/before/tb/#' $(WDP_ROOT)/tb/bench.f \
	    > $(WDP_ROOT)/build/eco2/before_bench.f
	status=0; \
	for test in $(ECO2_BEFORE_TESTS); do \
	    log=$(WDP_ROOT)/build/eco2/before_bench4/$$test.log; \
	    if $(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco2/before_bench.f \
	        BENCH4_DIR=build/eco2/before_bench4 BENCH4_TESTS=$$test; then \
	        echo "eco2-bench-before: FAIL $$test passes on the release 2.2 RTL"; status=1; \
	    elif ! grep -q "^run $$test ended" $$log || ! grep -q "^PART .* FAILED" $$log; then \
	        echo "eco2-bench-before: FAIL $$test failed in no part on the release 2.2 RTL"; status=1; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco2-bench-before: every new run fails on the release 2.2 RTL, as it must"; \
	exit $$status

eco2-ci: eco2-model-test eco2-bench eco2-bench-4state eco2-bench-before

# ----------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The stamp follows the RTL of the copy alone, so that a bench change does
# not synthesize again.
ECO2_SYNTH_DIR      := $(SYNTH_BUILD)/eco2_synth
ECO2_SYNTH_NETLIST  := $(ECO2_SYNTH_DIR)/wdp.v
ECO2_RTL_STAMP      := $(WDP_ROOT)/build/eco2/rtl.sha256

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_RTL_STAMP): $(ECO2_SRC)/applied.sha256
	cd $(ECO2_SRC) && sha256sum rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SYNTH_NETLIST): $(ECO2_RTL_STAMP) $(FLOW_FUNC_SDC) $(FLOW_PHY_LIB_SS) $(WDP_ROOT)/tools/synth.tcl
	mkdir -p $(ECO2_SYNTH_DIR)
	SYNTH_OUT=$(ECO2_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=wdp \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS_SS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) SDFH*" SYNTH_BLACKBOXES=phy_dfi_dp \
	SYNTH_SOURCES="$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv))" SYNTH_UNITS="$(SYNTH_UNITS_KEPT)" \
	SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

# The patch is generated from the release 2.2 layout's netlist, DEF, patch
# and spare list, the netlist of the patched RTL and the nets that cross
# the PHY macros, and committed. make eco2-patch writes it again, and the
# sign-off target compares the two.
ECO2_PATCH          := $(WDP_ROOT)/eco2/metal_patch.txt
ECO2_PATCH_BUILT    := $(WDP_ROOT)/build/metal_eco2/metal_patch.txt
ECO2_REROUTE        := $(WDP_ROOT)/eco2/macro_nets.txt

.PHONY: eco2-patch eco2-patch-check eco2-macro-nets
eco2_patch_run = mkdir -p $(dir $(1)); \
    python3 -B $(WDP_ROOT)/scripts/eco2_patch.py --base-netlist $(ECO_RESULTS)/6_final.v \
    --base-def $(ECO_RESULTS)/6_final.def --base-patch $(ECO_PATCH) --eco-netlist $(ECO2_SYNTH_NETLIST) \
    --spares $(WDP_ROOT)/release/metal_eco/spare_cells.txt --liberty $(ECO_PATCH_LIBS) \
    --reroute $(ECO2_REROUTE) --patch $(1)

# The nets that the release 2.2 layout routes over the PHY macros, read
# with the corrected abstract. The check fails on them, as it must here.
eco2-macro-nets:
	mkdir -p $(WDP_ROOT)/build/metal_eco2
	code=0; python3 -B $(WDP_ROOT)/scripts/check_macro_wires.py $(MACRO_WIRES_ARGS) --phy-lef $(ECO2_PHY_LEF) \
	    --nets $(ECO2_REROUTE) $(ECO_RESULTS)/6_final.def > $(WDP_ROOT)/build/metal_eco2/macro_nets.log || code=$$?; \
	tail -1 $(WDP_ROOT)/build/metal_eco2/macro_nets.log; \
	grep -q '^check-macro-wires: \(PASS\|FAIL .* regular nets\)' $(WDP_ROOT)/build/metal_eco2/macro_nets.log || exit 1
	echo "eco2-macro-nets: $$(grep -vc '^#' $(ECO2_REROUTE)) nets in $(ECO2_REROUTE)"

eco2-patch: $(ECO2_SYNTH_NETLIST)
	$(call eco2_patch_run,$(ECO2_PATCH))

eco2-patch-check:
	$(call eco2_patch_run,$(ECO2_PATCH_BUILT)) > $(dir $(ECO2_PATCH_BUILT))/eco2_patch.log
	tail -1 $(dir $(ECO2_PATCH_BUILT))/eco2_patch.log
	cmp $(ECO2_PATCH) $(ECO2_PATCH_BUILT) && echo "eco2-patch-check: the committed patch is the generated one"

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

# The ECO starts from the final DEF of release 2.2, rebuilt from this
# checkout, which must be the released one. It is read with the corrected
# PHY abstract, so that the router keeps off the macros.
ECO2_BUILD          := $(shell mkdir -p $(WDP_ROOT)/build/metal_eco2/flow && cd $(WDP_ROOT)/build/metal_eco2/flow && pwd -P)
ECO2_RESULTS        := $(ECO2_BUILD)/results/asap7/wdp/base
ECO2_REPORTS        := $(ECO2_BUILD)/reports/asap7/wdp/base
ECO2_LOGS           := $(ECO2_BUILD)/logs/asap7/wdp/base
ECO2_START_DEF_SHA  := 63d2c4a76ad9fec44851a127fb6cf390d0c069dc905dd10d2e8c02ef742bb821
ECO2_PHY_LEF        := $(WDP_ROOT)/views/phy_dfi_dp.lef
ECO2_ORFS            = $(MAKE) --no-print-directory -C $(ECO2_BUILD) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(WDP_ROOT)/flow/config.mk WORK_HOME=$(ECO2_BUILD) \
                       WDP_ROOT=$(WDP_ROOT) WDP_BUILD=$(ECO2_BUILD) FLOW_VARIANT=base \
                       NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
                       METAL_ECO_PATCH=$(ECO2_PATCH) WDP_PHY_LEF=$(ECO2_PHY_LEF)

.PHONY: eco2-layout
eco2-layout: $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/6_0_start.odb: $(ECO_RESULTS)/6_final.def $(ECO2_PHY_LEF) $(WDP_ROOT)/flow/eco2_start.tcl
	echo "$(ECO2_START_DEF_SHA)  $<" | sha256sum -c --quiet || { \
	    echo "eco2: $< is not the release 2.2 layout"; exit 1; }
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	rm -f $@
	$(ECO2_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/eco2_start.tcl RUN_LOG_NAME_STEM=6_0_start \
	    ECO2_START_DEF=$< > /dev/null
	test -f $@ || { tail -20 $(ECO2_LOGS)/6_0_start.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_0_start.odb $(WDP_ROOT)/flow/metal_eco.tcl $(ECO2_PATCH)
	rm -f $@
	$(ECO2_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco > /dev/null
	test -f $@ || { tail -20 $(ECO2_LOGS)/6_0_metal_eco.log; exit 1; }
	cp $(ECO2_RESULTS)/6_0_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	sed -n '/^Spare cells used/p;/^Nets routed again/p' $(ECO2_REPORTS)/6_0_metal_eco.rpt

$(ECO2_RESULTS)/6_final.def: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_final.sdc do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.def $(WDP_ROOT)/scripts/gds_dates.py
	$(ECO2_ORFS) do-gds
	python3 $(WDP_ROOT)/scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
#  New paths
# ----------------------------------------------------------------------------

# Setup and hold at the ends that the patch drives, and the tree arrival of
# the summary flops, one corner a session, on the parasitics of the ECO's
# sign-off run.
ECO2_SIGNOFF_OUT    := build/signoff/wdp-metal-eco2
ECO2_PATHS_ENDS      = $(ECO_SPARE_FLOPS) $(foreach unit,$(ECO2_MERGE_UNITS),$(unit).u_merge.event_poison$$_SDFF_PP0_)
ECO2_MERGE_UNITS    := u_channel0 u_channel1

eco2_paths_run = test -f $(WDP_ROOT)/$(ECO2_SIGNOFF_OUT)/parasitics/$(1).spef || { \
    echo "eco2-paths: FAIL no $(ECO2_SIGNOFF_OUT)/parasitics/$(1).spef"; exit 1; }; \
    WDP_ROOT=$(WDP_ROOT) PATHS_CORNER=$(1) PATHS_LIBS="$(ECO_PATHS_LIBS_$(1))" PATHS_DB=$(ECO2_RESULTS)/6_final.odb \
    PATHS_SPEF=$(WDP_ROOT)/$(ECO2_SIGNOFF_OUT)/parasitics/$(1).spef PATHS_SDC=$(FLOW_FUNC_SDC) \
    PATHS_FLOPS='$(ECO2_PATHS_ENDS)' PATHS_SPARE_FLOPS='$(ECO_SPARE_FLOPS)' \
    PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/eco_paths.tcl > $(ECO2_LOGS)/eco_paths_$(1).log 2>&1 || \
    { tail -5 $(ECO2_LOGS)/eco_paths_$(1).log; exit 1; }; \
    sed -n '/^corner /,/^Startpoint/p' $(ECO2_LOGS)/eco_paths_$(1).log

.PHONY: eco2-paths
eco2-paths: LAYOUT_THREADS = 4
eco2-paths:
	test -f $(ECO2_RESULTS)/6_final.odb || { echo "eco2-paths: FAIL no ECO layout"; exit 1; }
	$(call eco2_paths_run,SS)
	$(call eco2_paths_run,FF)

# ----------------------------------------------------------------------------
#  Hand-off views, own checks and sign-off
# ----------------------------------------------------------------------------

# The views and own checks of release 2.0, made from this layout into
# folders of its own. The block's pins, and so its LEF, are release 2.0's;
# the PHY abstract is the corrected one.
ECO2_HANDOFF_DIR    := $(WDP_ROOT)/build/metal_eco2/handoff
ECO2_OWN_DIR        := $(WDP_ROOT)/build/metal_eco2/own
ECO2_REBUILT_DIR    := $(WDP_ROOT)/build/metal_eco2/rebuilt
ECO2_HANDOFF_ARGS    = HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_RESULTS=$(ECO2_RESULTS) HANDOFF_LOGS=$(ECO2_LOGS) \
                       HANDOFF_CHECK_DIR=$(WDP_ROOT)/build/metal_eco2/handoff_checks
ECO2_OWN_ARGS        = OWN_NETLIST=$(ECO2_RESULTS)/6_final.v OWN_CTS_DB=$(ECO2_RESULTS)/6_final.odb \
                       OWN_CTS_SPEF=$(ECO2_RESULTS)/6_final.spef OWN_FINAL_DEF=$(ECO2_RESULTS)/6_final.def \
                       OWN_PLACED_DEF=$(ECO_BASE_RESULTS)/3_place.def \
                       OWN_RTL="$(filter-out %/phy_dfi_dp.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/*.sv)))" \
                       SCAN_SHIFT_DIR=$(ECO2_OWN_DIR)/scan_shift RESET_CHECK_DIR=$(ECO2_OWN_DIR)/reset_check \
                       CLOCK_REPORT_DIR=$(ECO2_OWN_DIR)/clock_report FIGURES_DIR=$(ECO2_OWN_DIR)/design_figures
ECO2_MACRO_WIRES     = MACRO_WIRES_DEF=$(ECO2_RESULTS)/6_final.def MACRO_WIRES_PHY_LEF=$(ECO2_PHY_LEF)

.PHONY: eco2-handoff eco2-handoff-checks eco2-own-checks eco2-rebuilt-views eco2-signoff eco2-macro-wires

eco2-handoff: $(ECO2_RESULTS)/6_final.gds
	$(ECO_MAKE) handoff $(ECO2_HANDOFF_ARGS)

eco2-handoff-checks:
	$(ECO_MAKE) handoff-checks $(ECO2_HANDOFF_ARGS)

eco2-own-checks: eco2-src
	$(ECO_MAKE) own-checks $(ECO2_OWN_ARGS)

eco2-rebuilt-views:
	rm -rf $(ECO2_REBUILT_DIR)
	mkdir -p $(ECO2_REBUILT_DIR)/views
	python3 $(WDP_ROOT)/views/gen_phy_views.py --release-2.0-abstract --out $(ECO2_REBUILT_DIR)/views

# No block wire over a PHY macro on M1 to M5 but its pin connections
eco2-macro-wires:
	$(ECO_MAKE) check-macro-wires $(ECO2_MACRO_WIRES)

# Sign-off of the ECO layout, then its own checks: the patch against a
# fresh generation, the layers that differ from the release 2.2 GDS, the
# wires over the macros, the abstract, and release 2.0's own checks.
eco2-signoff: eco2-src $(ECO2_SYNTH_NETLIST) $(ECO2_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
              $(FLOW_RESULTS)/3_place.def \
              eco2-handoff eco2-rebuilt-views
	cd $(WDP_ROOT); status=0; \
	signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(ECO_MAKE) eco2-patch-check || status=1; \
	$(ECO_MAKE) gds-layers GDS_LAYERS_REF=$(ECO_RESULTS)/6_final.gds GDS_LAYERS_NEW=$(ECO2_RESULTS)/6_final.gds \
	    GDS_LAYERS_DIR=$(WDP_ROOT)/build/metal_eco2/gds_layers || status=1; \
	$(ECO_MAKE) eco2-macro-wires || status=1; \
	$(ECO_MAKE) check-phy-abstract || status=1; \
	$(ECO_MAKE) eco2-own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------

# The ECO's region with the used spares and the nets routed again marked,
# and the overflow of its incremental global route. Both read the layout
# and build nothing.
ECO2_PICTURE        := $(WDP_ROOT)/build/metal_eco2/eco_region.png
ECO2_CELL_LEFS       = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ECO2_PHY_LEF)
ECO2_PICTURE_AREA   ?= 0 0 230.634 139.32
ECO2_RPT             = $(ECO2_REPORTS)/6_0_metal_eco.rpt

.PHONY: eco2-picture eco2-macro-pictures
eco2-picture:
	test -f $(ECO2_RESULTS)/6_final.def -a -f $(ECO2_RPT) || { \
	    echo "eco2-picture: FAIL no ECO layout, and this target only reads results"; exit 1; }
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$(ECO2_RESULTS)/6_final.def PICTURE_PNG=$(ECO2_PICTURE) \
	    PICTURE_AREA="$(ECO2_PICTURE_AREA)" CELL_LEFS="$(ECO2_CELL_LEFS)" \
	    PICTURE_CELLS="$$(sed -n 's/^use *//p' $(ECO2_PATCH))" \
	    PICTURE_NETS="$$(sed -n '/^Nets routed again/,$$p' $(ECO2_RPT) | sed -n 's/^  //p')" \
	    $(PICTURE_RUN) -gui $(WDP_ROOT)/flow/eco_picture.tcl > $(ECO2_LOGS)/6_eco_picture.log 2>&1
	test -f $(ECO2_PICTURE)
	echo "eco2-picture: $(ECO2_PICTURE)"

# A stretch of the north pin row of u_phy0 in the release 2.2 and 2.3
# layouts, with the nets that release 2.2 routes over the macro drawn
ECO2_MACRO_AREA     ?= 78 30.3 88 31.5
ECO2_MACRO_PICTURES := $(WDP_ROOT)/build/metal_eco2/macro_22.png $(WDP_ROOT)/build/metal_eco2/macro_23.png

eco2-macro-pictures:
	test -f $(ECO_RESULTS)/6_final.def -a -f $(ECO2_RESULTS)/6_final.def || { \
	    echo "eco2-macro-pictures: FAIL no layouts, and this target only reads results"; exit 1; }
	for release in 22 23; do \
	    def=$$([ $$release = 22 ] && echo $(ECO_RESULTS) || echo $(ECO2_RESULTS))/6_final.def; \
	    $(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$$def PICTURE_PNG=$(WDP_ROOT)/build/metal_eco2/macro_$$release.png \
	        PICTURE_AREA="$(ECO2_MACRO_AREA)" PICTURE_RESOLUTION=0.005 CELL_LEFS="$(ECO2_CELL_LEFS)" PICTURE_CELLS="" \
	        PICTURE_NETS="$$(grep -v '^#' $(ECO2_REROUTE))" \
	        $(PICTURE_RUN) -gui $(WDP_ROOT)/flow/eco_picture.tcl > $(ECO2_LOGS)/6_macro_picture_$$release.log 2>&1; \
	    test -f $(WDP_ROOT)/build/metal_eco2/macro_$$release.png || exit 1; \
	done
	echo "eco2-macro-pictures: $(ECO2_MACRO_PICTURES)"
