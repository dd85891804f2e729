# ============================================================================
#  eco.mk   Release 1.2 functional ECO on the release 1.1 layout
# ============================================================================

# rtl/, tb/ and model/ stay at release 1.1, so that the base flow rebuilds
# its layout exactly. The ECO's changes stand as patches in eco/, applied
# here to a copy.
ECO_SRC             := $(WDP_ROOT)/build/eco/src
ECO_PATCHES         := $(sort $(wildcard $(WDP_ROOT)/eco/*.patch))
ECO_CONFIG          := signoff/wdp_eco.toml

ECO_STAMP           := $(WDP_ROOT)/build/eco/applied.sha256
ECO_INPUTS           = $(ECO_PATCHES) $(sort $(wildcard $(WDP_ROOT)/rtl/*.sv)) $(WDP_ROOT)/tb/wdp_tb.sv \
                       $(sort $(wildcard $(WDP_ROOT)/model/*.py $(WDP_ROOT)/model/tests/*.py))

.PHONY: eco-src eco-bench eco-model-test eco-bench-4state eco-force

eco-src: $(ECO_STAMP)

# The copy is made again when the checksums of its inputs or the list of
# patches change, and the stamp then gets a new date, so that synthesis of
# the copy follows content, not dates.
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

# The reference model's tests on the patched copy
eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) -B -m pytest -q -p no:cacheprovider model/tests

# Every run of the patched bench in four states, as make bench-4state runs
# the bench of release 1.1
ECO_BENCH_FILES     := $(WDP_ROOT)/build/eco/bench.f

eco-bench-4state: eco-src
	sed -e 's#^rtl/#build/eco/src/rtl/#' -e 's#^tb/#build/eco/src/tb/#' $(WDP_ROOT)/tb/bench.f > $(ECO_BENCH_FILES)
	$(MAKE) --no-print-directory -C $(WDP_ROOT) bench-4state BENCH4_FILES=build/eco/bench.f \
	    BENCH4_DIR=build/eco/bench4 BENCH4_TESTS="$(BENCH4_TESTS) merge_pulse"

# ----------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The ECO netlist is proved against this netlist at sign-off. Only the
# sources differ from the base synthesis.
ECO_SYNTH_DIR       := $(WDP_BUILD)/eco_synth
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
#  Layout
# ----------------------------------------------------------------------------

# The ECO starts from the final database of the base flow and is a flow
# variant of its own. Its stage script writes the database that the stock
# final report reads, and the GDS follows as in the base flow. The variant
# eco_spares keeps the trial that built the change from spare cells only.
ECO_VARIANT         ?= eco
ECO_SCRIPT          := $(if $(filter eco_spares,$(ECO_VARIANT)),eco_spares,eco_cells)
ECO_RESULTS         := $(WDP_BUILD)/results/asap7/wdp/$(ECO_VARIANT)
ECO_REPORTS         := $(WDP_BUILD)/reports/asap7/wdp/$(ECO_VARIANT)
ECO_LOGS            := $(WDP_BUILD)/logs/asap7/wdp/$(ECO_VARIANT)
ECO_BASE_RESULTS    := $(WDP_BUILD)/results/asap7/wdp/base
ECO_ORFS             = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(FLOW_ORFS))

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_start.odb: $(ECO_BASE_RESULTS)/6_final.def
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE_RESULTS)/6_final.odb $@
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_start.odb $(WDP_ROOT)/flow/$(ECO_SCRIPT).tcl
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(WDP_ROOT)/flow/$(ECO_SCRIPT).tcl RUN_LOG_NAME_STEM=6_0_$(ECO_SCRIPT) \
	    > /dev/null
	test -f $@ || { tail -20 $(ECO_LOGS)/6_0_$(ECO_SCRIPT).log; exit 1; }
	cp $(ECO_RESULTS)/6_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	sed -n '/^Nets routed/p;/^Flag registers/,/^$$/p' $(ECO_REPORTS)/6_0_$(ECO_SCRIPT).rpt

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(WDP_ROOT)/scripts/gds_dates.py
	$(ECO_ORFS) do-gds
	python3 $(WDP_ROOT)/scripts/gds_dates.py $@ || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
#  Own checks of the ECO layout
# ----------------------------------------------------------------------------

# The scan, reset, clock and figure checks run again on the ECO netlist and
# the patched RTL, in folders of their own.
ECO_OWN_DIR         := $(WDP_ROOT)/build/own/eco
ECO_OWN_ARGS         = OWN_NETLIST=$(ECO_RESULTS)/6_final.v OWN_CTS_DB=$(ECO_RESULTS)/6_final.odb \
                       OWN_CTS_SPEF=$(ECO_RESULTS)/6_final.spef OWN_FINAL_DEF=$(ECO_RESULTS)/6_final.def \
                       OWN_RTL="$(filter-out %/phy_dfi_dp.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))" \
                       SCAN_SHIFT_DIR=$(ECO_OWN_DIR)/scan_shift RESET_CHECK_DIR=$(ECO_OWN_DIR)/reset_check \
                       CLOCK_REPORT_DIR=$(ECO_OWN_DIR)/clock_report FIGURES_DIR=$(ECO_OWN_DIR)/design_figures

.PHONY: eco-own-checks
eco-own-checks: eco-src $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -C $(WDP_ROOT) own-checks $(ECO_OWN_ARGS)

# ----------------------------------------------------------------------------
#  New paths
# ----------------------------------------------------------------------------

# Setup and hold at the six flag registers, one corner a session, on the
# parasitics of the ECO sign-off run.
ECO_PATHS_SPEF_DIR  ?= $(WDP_ROOT)/$(ECO_SIGNOFF_OUT)/parasitics
ECO_PATHS_LIBS_SS   := $(FLOW_CELL_LIBS_SS) $(FLOW_MACRO_LIBS_SS)
ECO_PATHS_LIBS_FF   := $(subst _SS_,_FF_,$(FLOW_CELL_LIBS_SS)) $(HANDOFF_MACRO_LIBS) $(WDP_ROOT)/views/phy_dfi_dp_ff.lib

# $(call eco_paths_run,CORNER)
eco_paths_run = PATHS_CORNER=$(1) PATHS_LIBS="$(ECO_PATHS_LIBS_$(1))" PATHS_DB=$(ECO_RESULTS)/6_final.odb \
    PATHS_SPEF=$(ECO_PATHS_SPEF_DIR)/$(1).spef PATHS_SDC=$(FLOW_FUNC_SDC) \
    PATHS_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
    $(LAYOUT_RUN) $(WDP_ROOT)/scripts/eco_paths.tcl > $(ECO_LOGS)/eco_paths_$(1).log 2>&1 || \
    { tail -5 $(ECO_LOGS)/eco_paths_$(1).log; exit 1; }; \
    sed -n '/^corner /,$$p' $(ECO_LOGS)/eco_paths_$(1).log

.PHONY: eco-paths
eco-paths: $(ECO_RESULTS)/6_final.def
	$(call eco_paths_run,SS)
	$(call eco_paths_run,FF)

# ----------------------------------------------------------------------------
#  Picture
# ----------------------------------------------------------------------------

# The two areas of new cells, beside the queue registers of each channel
ECO_PICTURE_AREAS   := {8 106 40 128} {150 106 182 128}

.PHONY: eco-picture
eco-picture: $(WDP_BUILD)/eco_0.png

ECO_PICTURE_RUN      = QT_QPA_PLATFORM=offscreen $(shell command -v openroad) -gui -no_init -no_splash

$(WDP_BUILD)/eco_0.png: $(ECO_RESULTS)/6_final.def $(WDP_ROOT)/flow/picture.tcl
	$(FLOORPLAN_CHECK_ENV) PICTURE_DEF=$< PICTURE_PNG=$(WDP_BUILD)/eco.png PICTURE_AREAS="$(ECO_PICTURE_AREAS)" \
	    $(ECO_PICTURE_RUN) $(WDP_ROOT)/flow/picture.tcl > $(ECO_LOGS)/6_picture.log 2>&1
	test -f $@
