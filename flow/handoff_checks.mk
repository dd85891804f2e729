# ============================================================================
#  handoff_checks.mk   Manifest and checks of the hand-off views
# ============================================================================

HANDOFF_CHECK_DIR         ?= $(WDP_ROOT)/$(LAYOUT_BUILD)/handoff_checks
HANDOFF_LIBERTY_DIR       := $(HANDOFF_CHECK_DIR)/liberty
HANDOFF_SELFTEST_DIR      := $(HANDOFF_CHECK_DIR)/selftest
HANDOFF_MANIFEST          := $(HANDOFF_DIR)/MANIFEST
HANDOFF_CHECK_THREADS     ?= 4
HANDOFF_CHECK_TIMEOUT     ?= 600
HANDOFF_TOP_MAKEFILE      := $(abspath $(firstword $(MAKEFILE_LIST)))
HANDOFF_MAKE               = $(MAKE) --no-print-directory -C $(WDP_ROOT) -f $(HANDOFF_TOP_MAKEFILE)

# Outputs agree with the flat layout within 0.9 ps, and inputs with short
# pin nets within 1.7 ps, at SS and FF. 2 ps allows that and little more.
HANDOFF_PORT_TOLERANCE    := 2

.PHONY: handoff-manifest check-lef check-liberty handoff-checks handoff-checks-selftest \
        check-lef-selftest check-liberty-selftest

# The checks read the views and the layout as they stand and remake none of
# them, so a missing file fails the check.

# ----------------------------------------------------------------------------
#  Manifest
# ----------------------------------------------------------------------------

handoff_manifest_run = rm -f $(HANDOFF_MANIFEST); \
    python3 $(WDP_ROOT)/scripts/handoff_manifest.py --repo $(WDP_ROOT) --output $(HANDOFF_MANIFEST) \
    --layout $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def --views $(HANDOFF_VIEWS)

# make handoff ends with the manifest of the views it made, written on every
# call so that its header names the commit of that call.
handoff:
	$(handoff_manifest_run)

handoff-manifest:
	$(handoff_manifest_run)

# ----------------------------------------------------------------------------
#  LEF
# ----------------------------------------------------------------------------

# $(call handoff_lef_run,LEF,LOG)
handoff_lef_run = python3 $(WDP_ROOT)/scripts/check_lef.py --lef $(1) --netlist $(HANDOFF_DIR)/wdp.v \
    --pin-order $(HANDOFF_DIR)/pin_order.txt --def $(HANDOFF_RESULTS)/6_final.def > $(2) 2>&1

check-lef:
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	$(call handoff_lef_run,$(HANDOFF_DIR)/wdp.lef,$(HANDOFF_CHECK_DIR)/lef.log) || status=1; \
	cat $(HANDOFF_CHECK_DIR)/lef.log; \
	grep -q "^check_lef: " $(HANDOFF_CHECK_DIR)/lef.log || { echo "check-lef: FAIL no verdict"; status=1; }; \
	exit $$status

# One north pin moved 1 um west, one north pin on the other layer and a
# missing file: each must fail, and for its own reason.
check-lef-selftest:
	rm -rf $(HANDOFF_SELFTEST_DIR)/lef
	mkdir -p $(HANDOFF_SELFTEST_DIR)/lef
	awk -v pin='ch0_wr_data[8]' '$$1 == "PIN" && $$2 == pin {inside = 1} \
	    inside && $$1 == "RECT" {$$2 -= 1; $$4 -= 1} $$1 == "END" && $$2 == pin {inside = 0} {print}' \
	    $(HANDOFF_DIR)/wdp.lef > $(HANDOFF_SELFTEST_DIR)/lef/moved.lef
	awk -v pin='ch0_wr_data[9]' '$$1 == "PIN" && $$2 == pin {inside = 1} \
	    inside && $$1 == "LAYER" {$$2 = ($$2 == "M5" ? "M7" : "M5")} $$1 == "END" && $$2 == pin {inside = 0} {print}' \
	    $(HANDOFF_DIR)/wdp.lef > $(HANDOFF_SELFTEST_DIR)/lef/relayered.lef
	! cmp -s $(HANDOFF_DIR)/wdp.lef $(HANDOFF_SELFTEST_DIR)/lef/moved.lef
	! cmp -s $(HANDOFF_DIR)/wdp.lef $(HANDOFF_SELFTEST_DIR)/lef/relayered.lef
	for fault in "moved:ch0_wr_data\[8\] at x = .* breaks the north pin order" \
	             "relayered:ch0_wr_data\[9\] is on M., the pin order gives M" \
	             "missing:LEF .* is missing"; do \
	    name=$${fault%%:*}; expected=$${fault#*:}; log=$(HANDOFF_SELFTEST_DIR)/lef/$$name.log; \
	    if $(call handoff_lef_run,$(HANDOFF_SELFTEST_DIR)/lef/$$name.lef,$$log); then \
	        echo "check_lef passed the $$name LEF"; exit 1; fi; \
	    grep -q "^FAIL $$expected" $$log || { \
	        cat $$log; echo "check_lef failed on the $$name LEF, but not with '$$expected'"; exit 1; }; \
	    echo "check_lef failed as expected on the $$name LEF:"; \
	    grep -m 1 "^FAIL $$expected" $$log; \
	done

# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------

# $(call handoff_liberty_run,STEP,CORNER,MODEL,WORK,FLAT_DIR) writes WORK/STEP_CORNER.log
handoff_liberty_run = LIBERTY_STEP=$(1) LIBERTY_CORNER=$(2) LIBERTY_LIBS="$(HANDOFF_LIBS_$(2))" \
    LIBERTY_MODEL=$(3) LIBERTY_WORK=$(4) LIBERTY_FLAT=$(5)/flat_$(2).txt \
    LIBERTY_SDC=$(HANDOFF_DIR)/wdp_func.sdc LIBERTY_NETLIST=$(HANDOFF_DIR)/wdp.v \
    LIBERTY_DB=$(HANDOFF_RESULTS)/6_final.odb LIBERTY_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
    LIBERTY_LAYER_RC=$(WDP_ROOT)/flow/layer_rc.tcl PLATFORM_DIR=$(ASAP7_DIR) \
    LIBERTY_TOLERANCE=$(HANDOFF_PORT_TOLERANCE) \
    timeout $(HANDOFF_CHECK_TIMEOUT) $(LAYOUT_RUN) $(WDP_ROOT)/scripts/check_liberty.tcl > $(4)/$(1)_$(2).log 2>&1

# $(call handoff_liberty_verdict,LOG,STEP CORNER) prints the end of a log
# that has a verdict, and fails on one that has none.
handoff_liberty_verdict = { grep -q "^check_liberty: $(2):" $(1) && sed -n '/^summary\|^reference pin/,$$p' $(1); } || \
    { tail -20 $(1); echo "check-liberty: FAIL no verdict in $(1)"; false; }

# $(call handoff_liberty_step,STEP,CORNER,MODEL) sets status to 1 on a failure
handoff_liberty_step = \
    $(call handoff_liberty_run,$(1),$(2),$(3),$(HANDOFF_LIBERTY_DIR),$(HANDOFF_LIBERTY_DIR)) || status=1; \
    $(call handoff_liberty_verdict,$(HANDOFF_LIBERTY_DIR)/$(1)_$(2).log,$(1) $(2)) || status=1

# The flat timing of each corner comes first, and the model is timed against it.
check-liberty:
	rm -rf $(HANDOFF_LIBERTY_DIR)
	mkdir -p $(HANDOFF_LIBERTY_DIR)
	status=0; \
	$(call handoff_liberty_step,flat,ss,); \
	$(call handoff_liberty_step,model,ss,$(HANDOFF_DIR)/wdp_ss.lib); \
	$(call handoff_liberty_step,flat,ff,); \
	$(call handoff_liberty_step,model,ff,$(HANDOFF_DIR)/wdp_ff.lib); \
	echo "check-liberty: port tables in $(HANDOFF_LIBERTY_DIR)/ports_ss.txt and ports_ff.txt"; \
	exit $$status

# The SS model without the setup arc of ch0_wr_valid, with its max clock
# tree path 50 ps late, and missing. Each is timed against the layout's own
# flat results and must fail for its own reason.
HANDOFF_LATE_CLOCK = /timing_type : max_clock_tree_path/ {late = 1} \
    late && /values\(/ {line = $$0; $$0 = ""; \
        while (match(line, /[0-9]+(\.[0-9]+)?/)) { \
            $$0 = $$0 substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + 50); \
            line = substr(line, RSTART + RLENGTH)} \
        $$0 = $$0 line} \
    late && /^    \}/ {late = 0} {print}
HANDOFF_NO_SETUP = index($$0, "pin(\"ch0_wr_valid\")") {inside = 1} \
    inside && /timing\(\)/ {group = ""; depth = 0; grouped = 1} \
    grouped {group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth > 0) next; \
        grouped = 0; if (group ~ /setup_rising/) {inside = 0; next} printf "%s", group; next} \
    {print}

check-liberty-selftest:
	rm -rf $(HANDOFF_SELFTEST_DIR)/liberty
	mkdir -p $(HANDOFF_SELFTEST_DIR)/liberty/no_setup_arc $(HANDOFF_SELFTEST_DIR)/liberty/late_clock \
	    $(HANDOFF_SELFTEST_DIR)/liberty/missing
	$(call handoff_liberty_run,flat,ss,,$(HANDOFF_SELFTEST_DIR)/liberty,) || { \
	    tail -20 $(HANDOFF_SELFTEST_DIR)/liberty/flat_ss.log; exit 1; }
	awk '$(HANDOFF_NO_SETUP)' $(HANDOFF_DIR)/wdp_ss.lib > $(HANDOFF_SELFTEST_DIR)/liberty/no_setup_arc.lib
	awk '$(HANDOFF_LATE_CLOCK)' $(HANDOFF_DIR)/wdp_ss.lib > $(HANDOFF_SELFTEST_DIR)/liberty/late_clock.lib
	test $$(grep -c setup_rising $(HANDOFF_DIR)/wdp_ss.lib) -eq \
	    $$(( $$(grep -c setup_rising $(HANDOFF_SELFTEST_DIR)/liberty/no_setup_arc.lib) + 1 ))
	test $$(diff $(HANDOFF_DIR)/wdp_ss.lib $(HANDOFF_SELFTEST_DIR)/liberty/late_clock.lib | grep -c '^>') -eq 2
	for fault in "no_setup_arc:ch0_wr_valid: setup slack .* in the layout, INF in the model" \
	             "late_clock:max clock tree path .* the layout's latest clock sink" \
	             "missing:timing model .* is missing"; do \
	    name=$${fault%%:*}; expected=$${fault#*:}; work=$(HANDOFF_SELFTEST_DIR)/liberty/$$name; \
	    if $(call handoff_liberty_run,model,ss,$(HANDOFF_SELFTEST_DIR)/liberty/$$name.lib,$$work,$(HANDOFF_SELFTEST_DIR)/liberty); then \
	        echo "check_liberty passed the $$name model"; exit 1; fi; \
	    grep -q "^FAIL $$expected" $$work/model_ss.log || { tail -30 $$work/model_ss.log; \
	        echo "check_liberty failed on the $$name model, but not with '$$expected'"; exit 1; }; \
	    echo "check_liberty failed as expected on the $$name model:"; \
	    grep -m 1 "^FAIL $$expected" $$work/model_ss.log; \
	done

check-liberty check-liberty-selftest: LAYOUT_THREADS = $(HANDOFF_CHECK_THREADS)

# ----------------------------------------------------------------------------
#  All
# ----------------------------------------------------------------------------

# Every check runs, and the summary names those that failed.
handoff-checks:
	status=0; failed=""; \
	for check in handoff-manifest check-lef check-liberty; do \
	    $(HANDOFF_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "hand-off checks: all passed"; \
	else echo "hand-off checks: FAIL$$failed"; fi; \
	exit $$status

handoff-checks-selftest:
	status=0; failed=""; \
	for check in check-lef-selftest check-liberty-selftest; do \
	    $(HANDOFF_MAKE) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "hand-off checks: every broken view was caught"; \
	else echo "hand-off checks: FAIL$$failed"; fi; \
	exit $$status
