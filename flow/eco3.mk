# ============================================================================
#  eco3.mk   Release 2.4: metal ECO of the compact derivative
# ============================================================================

# Release 2.4 is the release 2.1 derivative with the MRG_POISON change of
# release 2.3 alone. Its patches in eco3/ apply to rtl/, tb/ and model/ at
# release 2.0, in a copy under build/eco3/src. The copy under
# build/eco3/before takes the new bench and model but the release 2.1 RTL,
# so that the new run can be seen to fail there.
ECO3_SRC            := $(WDP_ROOT)/build/eco3/src
ECO3_BEFORE         := $(WDP_ROOT)/build/eco3/before
ECO3_PATCHES        := $(sort $(wildcard $(WDP_ROOT)/eco3/*.patch))
ECO3_CONFIG         := signoff/wdp_metal_eco3.toml
ECO3_INPUTS          = $(ECO3_PATCHES) $(sort $(wildcard $(WDP_ROOT)/rtl/*.sv)) $(WDP_ROOT)/tb/wdp_tb.sv \
                       $(sort $(wildcard $(WDP_ROOT)/model/*.py $(WDP_ROOT)/model/tests/*.py))

.PHONY: eco3-src eco3-before eco3-bench eco3-mutants eco3-model-test eco3-bench-4state \
        eco3-bench-before eco3-ci

eco3-src: $(ECO3_SRC)/applied.sha256
eco3-before: $(ECO3_BEFORE)/applied.sha256

# $(call eco3_copy,STAMP,PATCHES): the copy is made again only when the
# checksums of its inputs change, so that its synthesis follows content.
eco3_copy = mkdir -p $(dir $(1)); \
    cd $(WDP_ROOT) && sha256sum $(patsubst $(WDP_ROOT)/%,%,$(ECO3_INPUTS)) > $(1).new; \
    if cmp -s $(1).new $(1); then rm $(1).new; exit 0; fi; \
    rm -rf $(dir $(1)); mkdir -p $(dir $(1)); \
    cp -r $(WDP_ROOT)/rtl $(WDP_ROOT)/tb $(WDP_ROOT)/model $(dir $(1)); \
    find $(dir $(1)) -name __pycache__ -prune -exec rm -rf {} +; \
    for patch in $(2); do \
        echo "applying $$(basename $$(dirname $$patch))/$$(basename $$patch)"; \
        patch -p1 --no-backup-if-mismatch -d $(dir $(1)) < $$patch || exit 1; \
    done; \
    sha256sum $(patsubst $(WDP_ROOT)/%,%,$(ECO3_INPUTS)) > $(1)

$(ECO3_SRC)/applied.sha256: eco-force
	$(call eco3_copy,$@,$(ECO3_PATCHES))

$(ECO3_BEFORE)/applied.sha256: eco-force
	$(call eco3_copy,$@,$(filter-out %/rtl.patch,$(ECO3_PATCHES)))

# The bench of the configuration, as CI runs it
eco3-bench: eco3-src
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco3_bench

eco3-mutants: eco3-src
	signoff run $(ECO3_CONFIG) --only mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco3_mutants

eco3-model-test: eco3-src
	cd $(ECO3_SRC) && $(PYTHON) -B -m pytest -q -p no:cacheprovider model/tests

# Every run of the bench in four states, with the delivered MERGE_ENTRIES and
# again with the smallest, 16, on a copy of the RTL whose default is 16
ECO3_BENCH_TESTS    ?= $(BENCH4_TESTS) poison_failed
ECO3_BENCH16_TESTS  ?= $(ECO3_BENCH_TESTS)
ECO3_SRC16          := $(WDP_ROOT)/build/eco3/src16

eco3-bench-4state: eco3-src
	sed -e 's#^rtl/#build/eco3/src/rtl/#' -e 's#^tb/#build/eco3/src/tb/#' $(WDP_ROOT)/tb/bench.f \
	    > $(WDP_ROOT)/build/eco3/bench.f
	$(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco3/bench.f \
	    BENCH4_DIR=build/eco3/bench4 BENCH4_TESTS="$(ECO3_BENCH_TESTS)"
	rm -rf $(ECO3_SRC16)
	mkdir -p $(ECO3_SRC16)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC16)/
	sed -i 's/^\(  parameter int MERGE_ENTRIES = \)48$$/\116/' $(ECO3_SRC16)/rtl/wdp.sv
	grep -q '^  parameter int MERGE_ENTRIES = 16$$' $(ECO3_SRC16)/rtl/wdp.sv || { \
	    echo "eco3-bench-4state: FAIL no MERGE_ENTRIES default of 48 in wdp.sv to set to 16"; exit 1; }
	{ sed -e 's#^rtl/#build/eco3/src16/rtl/#' -e 's#^tb/#build/eco3/src/tb/#' $(WDP_ROOT)/tb/bench.f; \
	    echo "+merge_entries=16"; } > $(WDP_ROOT)/build/eco3/bench16.f
	$(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco3/bench16.f \
	    BENCH4_DIR=build/eco3/bench4_16 BENCH4_TESTS="$(ECO3_BENCH16_TESTS)"

# The new run on the release 2.1 RTL, with 48 tracker entries and with 16,
# which must fail in a part and not by a crash, a time-out or an unknown
# run name
ECO3_BEFORE_TESTS   ?= poison_failed
ECO3_BEFORE16       := $(WDP_ROOT)/build/eco3/before16

eco3-bench-before: eco3-before
	sed -e 's#^rtl/#build/eco3/before/rtl/#' -e 's#^tb/#build/eco3/before/tb/#' $(WDP_ROOT)/tb/bench.f \
	    > $(WDP_ROOT)/build/eco3/before_bench.f
	rm -rf $(ECO3_BEFORE16)
	mkdir -p $(ECO3_BEFORE16)
	cp -r $(ECO3_BEFORE)/rtl $(ECO3_BEFORE16)/
	sed -i 's/^\(  parameter int MERGE_ENTRIES = \)48$$/\116/' $(ECO3_BEFORE16)/rtl/wdp.sv
	grep -q '^  parameter int MERGE_ENTRIES = 16$$' $(ECO3_BEFORE16)/rtl/wdp.sv || { \
	    echo "eco3-bench-before: FAIL no MERGE_ENTRIES default of 48 in wdp.sv to set to 16"; exit 1; }
	{ sed -e 's#^rtl/#build/eco3/before16/rtl/#' -e 's#^tb/#build/eco3/before/tb/#' $(WDP_ROOT)/tb/bench.f; \
	    echo "+merge_entries=16"; } > $(WDP_ROOT)/build/eco3/before_bench16.f
	status=0; \
	for size in 48 16; do \
	    files=build/eco3/before_bench.f; \
	    if [ $$size = 16 ]; then files=build/eco3/before_bench16.f; fi; \
	    for test in $(ECO3_BEFORE_TESTS); do \
	        log=$(WDP_ROOT)/build/eco3/before_bench4_$$size/$$test.log; \
	        if $(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=$$files \
	            BENCH4_DIR=build/eco3/before_bench4_$$size BENCH4_TESTS=$$test; then \
	            echo "eco3-bench-before: FAIL $$test passes on the release 2.1 RTL with $$size entries"; status=1; \
	        elif ! grep -q "^run $$test ended" $$log || ! grep -q "^PART .* FAILED" $$log; then \
	            echo "eco3-bench-before: FAIL $$test failed in no part on the release 2.1 RTL with $$size entries"; status=1; \
	        fi; \
	    done; \
	done; \
	[ $$status -eq 0 ] && echo "eco3-bench-before: the new run fails on the release 2.1 RTL at 48 and 16 entries, as it must"; \
	exit $$status

eco3-ci: eco3-model-test eco3-bench eco3-bench-4state eco3-bench-before

# ----------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ----------------------------------------------------------------------------

ECO3_SYNTH_DIR      := $(SYNTH_BUILD)/eco3_synth
ECO3_SYNTH_NETLIST  := $(ECO3_SYNTH_DIR)/wdp.v
ECO3_RTL_STAMP      := $(WDP_ROOT)/build/eco3/rtl.sha256

.PHONY: eco3-synth
eco3-synth: $(ECO3_SYNTH_NETLIST)

$(ECO3_RTL_STAMP): $(ECO3_SRC)/applied.sha256
	cd $(ECO3_SRC) && sha256sum rtl/*.sv > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_SYNTH_NETLIST): $(ECO3_RTL_STAMP) $(FLOW_FUNC_SDC) $(FLOW_PHY_LIB_SS) $(WDP_ROOT)/tools/synth.tcl
	mkdir -p $(ECO3_SYNTH_DIR)
	SYNTH_OUT=$(ECO3_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=wdp \
	SYNTH_CELL_LIBS="$(FLOW_CELL_LIBS_SS)" SYNTH_MACRO_LIBS="$(FLOW_MACRO_LIBS_SS)" \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) SDFH*" SYNTH_BLACKBOXES=phy_dfi_dp \
	SYNTH_SOURCES="$(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))" SYNTH_UNITS="$(SYNTH_UNITS_KEPT)" \
	SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO3_SYNTH_DIR)/synth.log; exit 1)

# ----------------------------------------------------------------------------
#  Release 2.1 layout
# ----------------------------------------------------------------------------

# The derivative's layout, built by make LAYOUT=compact when it is missing
ECO3_BASE_RESULTS   := $(shell mkdir -p $(WDP_ROOT)/build/compact/flow && cd $(WDP_ROOT)/build/compact/flow && pwd -P)/results/asap7/wdp/base
ECO3_BASE_PATCH_DEF := $(ECO3_BASE_RESULTS)/6_final.def

ifneq ($(LAYOUT),compact)
$(ECO3_BASE_RESULTS)/6_final.def $(ECO3_BASE_RESULTS)/6_final.gds $(ECO3_BASE_RESULTS)/3_place.def:
	$(ECO_MAKE) LAYOUT=compact $@
endif

# ----------------------------------------------------------------------------
#  Patch
# ----------------------------------------------------------------------------

# The patch is generated from the release 2.1 layout's netlist, DEF and
# spare list, the netlist of the patched RTL and the nets that cross the
# PHY macros, and committed. make eco3-patch writes it again, and the
# sign-off target compares the two.
ECO3_PATCH          := $(WDP_ROOT)/eco3/metal_patch.txt
ECO3_PATCH_BUILT    := $(WDP_ROOT)/build/metal_eco3/metal_patch.txt
ECO3_REROUTE        := $(WDP_ROOT)/eco3/macro_nets.txt
ECO3_PHY_LEF        := $(WDP_ROOT)/views/phy_dfi_dp.lef

.PHONY: eco3-patch eco3-patch-check eco3-macro-nets
eco3_patch_run = mkdir -p $(dir $(1)); \
    python3 -B $(WDP_ROOT)/scripts/eco3_patch.py --base-netlist $(ECO3_BASE_RESULTS)/6_final.v \
    --base-def $(ECO3_BASE_RESULTS)/6_final.def --eco-netlist $(ECO3_SYNTH_NETLIST) \
    --spares $(WDP_ROOT)/release/compact/spare_cells.txt --liberty $(ECO_PATCH_LIBS) \
    --reroute $(ECO3_REROUTE) --patch $(1)

# The nets that the release 2.1 layout routes over the PHY macros, read
# with the corrected abstract. The check fails on them, as it must here.
eco3-macro-nets: $(ECO3_BASE_RESULTS)/6_final.def
	mkdir -p $(WDP_ROOT)/build/metal_eco3
	code=0; python3 -B $(WDP_ROOT)/scripts/check_macro_wires.py $(MACRO_WIRES_ARGS) --phy-lef $(ECO3_PHY_LEF) \
	    --nets $(ECO3_REROUTE) $(ECO3_BASE_RESULTS)/6_final.def > $(WDP_ROOT)/build/metal_eco3/macro_nets.log || code=$$?; \
	tail -1 $(WDP_ROOT)/build/metal_eco3/macro_nets.log; \
	grep -q '^check-macro-wires: \(PASS\|FAIL .* regular nets\)' $(WDP_ROOT)/build/metal_eco3/macro_nets.log || exit 1
	echo "eco3-macro-nets: $$(grep -vc '^#' $(ECO3_REROUTE)) nets in $(ECO3_REROUTE)"

eco3-patch: $(ECO3_SYNTH_NETLIST) $(ECO3_BASE_RESULTS)/6_final.def
	$(call eco3_patch_run,$(ECO3_PATCH))

eco3-patch-check: $(ECO3_SYNTH_NETLIST) $(ECO3_BASE_RESULTS)/6_final.def
	$(call eco3_patch_run,$(ECO3_PATCH_BUILT)) > $(dir $(ECO3_PATCH_BUILT))/eco3_patch.log
	tail -1 $(dir $(ECO3_PATCH_BUILT))/eco3_patch.log
	cmp $(ECO3_PATCH) $(ECO3_PATCH_BUILT) && echo "eco3-patch-check: the committed patch is the generated one"

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------

# The ECO starts from the final DEF of release 2.1, rebuilt from this
# checkout, which must be the released one. It is read with the corrected
# PHY abstract, so that the router keeps off the macros.
ECO3_BUILD          := $(shell mkdir -p $(WDP_ROOT)/build/metal_eco3/flow && cd $(WDP_ROOT)/build/metal_eco3/flow && pwd -P)
ECO3_RESULTS        := $(ECO3_BUILD)/results/asap7/wdp/base
ECO3_REPORTS        := $(ECO3_BUILD)/reports/asap7/wdp/base
ECO3_LOGS           := $(ECO3_BUILD)/logs/asap7/wdp/base
ECO3_START_DEF_SHA  := 2593310cf0df1c5dba88f71eed5d6fbbfb3ecaba6f34fa5b03793274a047b08e
ECO3_ORFS            = $(MAKE) --no-print-directory -C $(ECO3_BUILD) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(WDP_ROOT)/flow/config_compact.mk WORK_HOME=$(ECO3_BUILD) \
                       WDP_ROOT=$(WDP_ROOT) WDP_BUILD=$(ECO3_BUILD) FLOW_VARIANT=base \
                       NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
                       DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_DONT_USE="$(FLOW_DONT_USE)" \
                       METAL_ECO_PATCH=$(ECO3_PATCH) WDP_PHY_LEF=$(ECO3_PHY_LEF)

.PHONY: eco3-layout
eco3-layout: $(ECO3_RESULTS)/6_final.gds

$(ECO3_RESULTS)/6_0_start.odb: $(ECO3_BASE_RESULTS)/6_final.def $(ECO3_PHY_LEF) $(WDP_ROOT)/flow/eco3_start.tcl
	echo "$(ECO3_START_DEF_SHA)  $<" | sha256sum -c --quiet || { \
	    echo "eco3: $< is not the release 2.1 layout"; exit 1; }
	mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) $(ECO3_REPORTS)
	rm -f $@
	$(ECO3_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/eco3_start.tcl RUN_LOG_NAME_STEM=6_0_start \
	    ECO3_START_DEF=$< > /dev/null
	test -f $@ || { tail -20 $(ECO3_LOGS)/6_0_start.log; exit 1; }
	cp $(ECO3_BASE_RESULTS)/6_final.sdc $(ECO3_RESULTS)/6_0_start.sdc
	cp $(ECO3_BASE_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc

$(ECO3_RESULTS)/6_1_fill.odb: $(ECO3_RESULTS)/6_0_start.odb $(WDP_ROOT)/flow/metal_eco.tcl $(ECO3_PATCH)
	rm -f $@
	$(ECO3_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco > /dev/null
	test -f $@ || { tail -20 $(ECO3_LOGS)/6_0_metal_eco.log; exit 1; }
	cp $(ECO3_RESULTS)/6_0_start.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	sed -n '/^Spare cells used/p;/^Nets routed again/p' $(ECO3_REPORTS)/6_0_metal_eco.rpt

$(ECO3_RESULTS)/6_final.def: $(ECO3_RESULTS)/6_1_fill.odb
	$(ECO3_ORFS) do-6_final.sdc do-6_report

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_final.def $(WDP_ROOT)/scripts/gds_dates.py
	$(ECO3_ORFS) do-gds
	python3 $(WDP_ROOT)/scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
#  New paths
# ----------------------------------------------------------------------------

# Setup and hold at the two event_poison flops, one corner a session, on
# the parasitics of the ECO's sign-off run
ECO3_SIGNOFF_OUT    := build/signoff/wdp-metal-eco3
ECO3_PATHS_ENDS     := $(foreach unit,u_channel0 u_channel1,$(unit).u_merge.event_poison$$_SDFF_PP0_)

eco3_paths_run = test -f $(WDP_ROOT)/$(ECO3_SIGNOFF_OUT)/parasitics/$(1).spef || { \
    echo "eco3-paths: FAIL no $(ECO3_SIGNOFF_OUT)/parasitics/$(1).spef"; exit 1; }; \
    WDP_ROOT=$(WDP_ROOT) PATHS_CORNER=$(1) PATHS_LIBS="$(ECO_PATHS_LIBS_$(1))" PATHS_DB=$(ECO3_RESULTS)/6_final.odb \
    PATHS_SPEF=$(WDP_ROOT)/$(ECO3_SIGNOFF_OUT)/parasitics/$(1).spef PATHS_SDC=$(FLOW_FUNC_SDC) \
    PATHS_FLOPS='$(ECO3_PATHS_ENDS)' PATHS_SPARE_FLOPS='' \
    PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/eco_paths.tcl > $(ECO3_LOGS)/eco_paths_$(1).log 2>&1 || \
    { tail -5 $(ECO3_LOGS)/eco_paths_$(1).log; exit 1; }; \
    sed -n '/^corner /,/^Startpoint/p' $(ECO3_LOGS)/eco_paths_$(1).log

.PHONY: eco3-paths
eco3-paths: LAYOUT_THREADS = 4
eco3-paths:
	test -f $(ECO3_RESULTS)/6_final.odb || { echo "eco3-paths: FAIL no ECO layout"; exit 1; }
	$(call eco3_paths_run,SS)
	$(call eco3_paths_run,FF)

# ----------------------------------------------------------------------------
#  Hand-off views, own checks and sign-off
# ----------------------------------------------------------------------------

# The views and own checks of the derivative, made from this layout into
# folders of its own. The block's pins, and so its LEF, are release 2.1's;
# the PHY abstract is the corrected one.
ECO3_MAKE            = $(MAKE) --no-print-directory -C $(WDP_ROOT) LAYOUT=compact
ECO3_HANDOFF_DIR    := $(WDP_ROOT)/build/metal_eco3/handoff
ECO3_OWN_DIR        := $(WDP_ROOT)/build/metal_eco3/own
ECO3_REBUILT_DIR    := $(WDP_ROOT)/build/metal_eco3/rebuilt
ECO3_HANDOFF_ARGS    = HANDOFF_DIR=$(ECO3_HANDOFF_DIR) HANDOFF_RESULTS=$(ECO3_RESULTS) HANDOFF_LOGS=$(ECO3_LOGS) \
                       HANDOFF_CHECK_DIR=$(WDP_ROOT)/build/metal_eco3/handoff_checks
ECO3_OWN_ARGS        = OWN_NETLIST=$(ECO3_RESULTS)/6_final.v OWN_CTS_DB=$(ECO3_RESULTS)/6_final.odb \
                       OWN_CTS_SPEF=$(ECO3_RESULTS)/6_final.spef OWN_FINAL_DEF=$(ECO3_RESULTS)/6_final.def \
                       OWN_PLACED_DEF=$(ECO3_BASE_RESULTS)/3_place.def \
                       OWN_RTL="$(filter-out %/phy_dfi_dp.sv,$(sort $(wildcard $(ECO3_SRC)/rtl/*.sv)))" \
                       SCAN_SHIFT_DIR=$(ECO3_OWN_DIR)/scan_shift RESET_CHECK_DIR=$(ECO3_OWN_DIR)/reset_check \
                       CLOCK_REPORT_DIR=$(ECO3_OWN_DIR)/clock_report FIGURES_DIR=$(ECO3_OWN_DIR)/design_figures
ECO3_MACRO_WIRES     = MACRO_WIRES_DEF=$(ECO3_RESULTS)/6_final.def MACRO_WIRES_PHY_LEF=$(ECO3_PHY_LEF)

.PHONY: eco3-handoff eco3-handoff-checks eco3-own-checks eco3-rebuilt-views eco3-signoff eco3-macro-wires

eco3-handoff: $(ECO3_RESULTS)/6_final.gds
	$(ECO3_MAKE) handoff $(ECO3_HANDOFF_ARGS)

eco3-handoff-checks:
	$(ECO3_MAKE) handoff-checks $(ECO3_HANDOFF_ARGS)

eco3-own-checks: eco3-src
	$(ECO3_MAKE) own-checks $(ECO3_OWN_ARGS)

eco3-rebuilt-views:
	rm -rf $(ECO3_REBUILT_DIR)
	mkdir -p $(ECO3_REBUILT_DIR)/views
	python3 $(WDP_ROOT)/views/gen_phy_views.py --out $(ECO3_REBUILT_DIR)/views
	python3 $(WDP_ROOT)/views/gen_phy_views.py --release-2.0-abstract --out $(ECO3_REBUILT_DIR)/views

# No block wire over a PHY macro on M1 to M5 but its pin connections
eco3-macro-wires:
	$(ECO3_MAKE) check-macro-wires $(ECO3_MACRO_WIRES)

# Sign-off of the ECO layout, then its own checks: the patch against a
# fresh generation, the layers that differ from the release 2.1 GDS, the
# wires over the macros, the abstract, and the derivative's own checks.
eco3-signoff: eco3-src $(ECO3_SYNTH_NETLIST) $(ECO3_RESULTS)/6_final.gds $(ECO3_BASE_RESULTS)/6_final.gds \
              $(ECO3_BASE_RESULTS)/3_place.def eco3-handoff eco3-rebuilt-views
	cd $(WDP_ROOT); status=0; \
	signoff run $(ECO3_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(ECO3_SIGNOFF_OUT) || status=1; \
	$(ECO_MAKE) eco3-patch-check || status=1; \
	$(ECO_MAKE) gds-layers GDS_LAYERS_REF=$(ECO3_BASE_RESULTS)/6_final.gds GDS_LAYERS_NEW=$(ECO3_RESULTS)/6_final.gds \
	    GDS_LAYERS_DIR=$(WDP_ROOT)/build/metal_eco3/gds_layers || status=1; \
	$(ECO_MAKE) eco3-macro-wires || status=1; \
	$(ECO_MAKE) check-phy-abstract || status=1; \
	$(ECO_MAKE) eco3-own-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
#  Pictures
# ----------------------------------------------------------------------------

# The ECO's region with the used spares and the nets routed again marked,
# and a stretch of a PHY pin row before and after. Both read the layouts
# and build nothing.
ECO3_PICTURE        := $(WDP_ROOT)/build/metal_eco3/eco_region.png
ECO3_PICTURE_AREA   ?= 0 0 190.782 139.32
ECO3_RPT             = $(ECO3_REPORTS)/6_0_metal_eco.rpt

.PHONY: eco3-picture eco3-macro-pictures
eco3-picture:
	test -f $(ECO3_RESULTS)/6_final.def -a -f $(ECO3_RPT) || { \
	    echo "eco3-picture: FAIL no ECO layout, and this target only reads results"; exit 1; }
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$(ECO3_RESULTS)/6_final.def PICTURE_PNG=$(ECO3_PICTURE) \
	    PICTURE_AREA="$(ECO3_PICTURE_AREA)" CELL_LEFS="$(ECO2_CELL_LEFS)" \
	    PICTURE_CELLS="$$(sed -n 's/^use *//p' $(ECO3_PATCH))" \
	    PICTURE_NETS="$$(sed -n '/^Nets routed again/,$$p' $(ECO3_RPT) | sed -n 's/^  //p')" \
	    $(PICTURE_RUN) -gui $(WDP_ROOT)/flow/eco_picture.tcl > $(ECO3_LOGS)/6_eco_picture.log 2>&1
	test -f $(ECO3_PICTURE)
	echo "eco3-picture: $(ECO3_PICTURE)"

ECO3_MACRO_AREA     ?= 112 28.6 122 31.6
ECO3_MACRO_PICTURES := $(WDP_ROOT)/build/metal_eco3/macro_21.png $(WDP_ROOT)/build/metal_eco3/macro_24.png

eco3-macro-pictures:
	test -f $(ECO3_BASE_RESULTS)/6_final.def -a -f $(ECO3_RESULTS)/6_final.def || { \
	    echo "eco3-macro-pictures: FAIL no layouts, and this target only reads results"; exit 1; }
	for release in 21 24; do \
	    def=$$([ $$release = 21 ] && echo $(ECO3_BASE_RESULTS) || echo $(ECO3_RESULTS))/6_final.def; \
	    $(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$$def PICTURE_PNG=$(WDP_ROOT)/build/metal_eco3/macro_$$release.png \
	        PICTURE_AREA="$(ECO3_MACRO_AREA)" PICTURE_RESOLUTION=0.005 CELL_LEFS="$(ECO2_CELL_LEFS)" PICTURE_CELLS="" \
	        PICTURE_NETS="$$(grep -v '^#' $(ECO3_REROUTE))" \
	        $(PICTURE_RUN) -gui $(WDP_ROOT)/flow/eco_picture.tcl > $(ECO3_LOGS)/6_macro_picture_$$release.log 2>&1; \
	    test -f $(WDP_ROOT)/build/metal_eco3/macro_$$release.png || exit 1; \
	done
	echo "eco3-macro-pictures: $(ECO3_MACRO_PICTURES)"
