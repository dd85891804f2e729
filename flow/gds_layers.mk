# ============================================================================
#  gds_layers.mk   Layers changed by the metal ECO
# ============================================================================

GDS_LAYERS_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GDS_LAYERS_REF          ?= $(GDS_LAYERS_ROOT)/build/flow/results/asap7/wdp/base/6_final.gds
GDS_LAYERS_NEW          ?= $(GDS_LAYERS_ROOT)/build/metal_eco/flow/results/asap7/wdp/base/6_final.gds
GDS_LAYERS_DIR          ?= $(GDS_LAYERS_ROOT)/build/metal_eco/gds_layers
GDS_LAYERS_REPORT       := $(GDS_LAYERS_DIR)/report.txt
GDS_LAYERS_SELFTEST_DIR := $(GDS_LAYERS_DIR)/selftest
GDS_LAYERS_KIT          ?= $(FLOW_HOME)/platforms/asap7/KLayout
GDS_LAYERS_PYTHON       ?= $(PYTHON_EXE)
GDS_LAYERS_SCRIPT       := $(GDS_LAYERS_ROOT)/scripts/gds_layers.py
GDS_LAYERS_THREADS      ?= 4
GDS_LAYERS_TIMEOUT      ?= 600

.PHONY: gds-layers gds-layers-selftest

# The GDS files are not prerequisites. The flow has a rule for the release
# 2.0 GDS, and its DEF is newer, so make would rebuild the layout.

gds_layers_python = [ -n "$(GDS_LAYERS_PYTHON)" ] || { \
    echo "gds-layers: FAIL no Python with klayout.db (PYTHON_EXE is not set)"; exit 1; }

# $(1) reference, $(2) new, $(3) report
gds_layers_run = timeout $(GDS_LAYERS_TIMEOUT) $(GDS_LAYERS_PYTHON) $(GDS_LAYERS_SCRIPT) compare \
    --layer-properties $(GDS_LAYERS_KIT)/asap7.lyp --technology $(GDS_LAYERS_KIT)/asap7.lyt \
    --threads $(GDS_LAYERS_THREADS) $(1) $(2) > $(3) 2>&1

# ----------------------------------------------------------------------------
#  Check
# ----------------------------------------------------------------------------

gds-layers:
	@$(gds_layers_python)
	mkdir -p $(GDS_LAYERS_DIR)
	rm -f $(GDS_LAYERS_REPORT)
	@code=0; $(call gds_layers_run,$(GDS_LAYERS_REF),$(GDS_LAYERS_NEW),$(GDS_LAYERS_REPORT)) || code=$$?; \
	cat $(GDS_LAYERS_REPORT); \
	if [ $$code -eq 124 ]; then echo "gds-layers: FAIL timed out after $(GDS_LAYERS_TIMEOUT) s"; exit 1; fi; \
	verdicts=$$(grep -Ec '^gds_layers: (PASS|FAIL)' $(GDS_LAYERS_REPORT) || true); \
	if [ "$$verdicts" != 1 ]; then \
	    echo "gds-layers: FAIL $$verdicts verdict lines in $(GDS_LAYERS_REPORT) (exit $$code)"; exit 1; fi; \
	if [ $$code -ne 0 ] || ! grep -q '^gds_layers: PASS' $(GDS_LAYERS_REPORT); then \
	    echo "gds-layers: FAIL exit $$code, report $(GDS_LAYERS_REPORT)"; exit 1; fi; \
	echo "gds-layers: report $(GDS_LAYERS_REPORT)"

# ----------------------------------------------------------------------------
#  Selftest
# ----------------------------------------------------------------------------

# Copies of the release 2.0 GDS, each with one fault, and the required
# exit status, verdict and mask list of the check against the original.
# The missing copy is never written, and the truncated copy holds the first
# half of the file.
GDS_LAYERS_FAULTS       := moved-cell m3-wire m8-shape rewritten changed-cell duplicated-cell \
                           moved-macro m3-duplicate new-layer other-dbu no-top

# $(1) copy, $(2) exit status, $(3) verdict, $(4) mask list
gds_layers_case = \
    log=$(GDS_LAYERS_SELFTEST_DIR)/$(1).txt; code=0; \
    $(call gds_layers_run,$(GDS_LAYERS_REF),$(GDS_LAYERS_SELFTEST_DIR)/$(1).gds,$$log) || code=$$?; \
    verdicts=$$(grep -c '^gds_layers: ' $$log || true); \
    if [ $$code -eq $(2) ] && [ "$$verdicts" = 1 ] && grep -Eq '$(3)' $$log && grep -Eq '$(4)' $$log; then \
        echo "gds-layers-selftest: $(1) gave exit $$code as required"; \
    else \
        echo "gds-layers-selftest: FAIL $(1) gave exit $$code, see $$log"; status=1; \
    fi; \
    grep -E '^(mask list|same mask|gds_layers)[:,]' $$log | sed 's/^/    /';

gds-layers-selftest:
	@$(gds_layers_python)
	rm -rf $(GDS_LAYERS_SELFTEST_DIR)
	mkdir -p $(GDS_LAYERS_SELFTEST_DIR)
	@for fault in $(GDS_LAYERS_FAULTS); do \
	    $(GDS_LAYERS_PYTHON) $(GDS_LAYERS_SCRIPT) fault $$fault $(GDS_LAYERS_REF) \
	        $(GDS_LAYERS_SELFTEST_DIR)/$$fault.gds > $(GDS_LAYERS_SELFTEST_DIR)/$$fault.fault.txt 2>&1 || { \
	        cat $(GDS_LAYERS_SELFTEST_DIR)/$$fault.fault.txt; rm -f $(GDS_LAYERS_SELFTEST_DIR)/*.gds; \
	        echo "gds-layers-selftest: FAIL could not write the $$fault copy"; exit 1; }; \
	    echo "gds-layers-selftest: $$fault copy: $$(cat $(GDS_LAYERS_SELFTEST_DIR)/$$fault.fault.txt)"; \
	done
	head -c $$(( $$(stat -c %s $(GDS_LAYERS_REF)) / 2 )) $(GDS_LAYERS_REF) > $(GDS_LAYERS_SELFTEST_DIR)/truncated.gds
	@status=0; \
	$(call gds_layers_case,moved-cell,1,^gds_layers: FAIL base layers differ \(.*\)$$,^mask list: ) \
	$(call gds_layers_case,m3-wire,0,^gds_layers: PASS .*\(M3\)$$,^mask list: M3$$) \
	$(call gds_layers_case,m8-shape,1,^gds_layers: FAIL grid layers differ \(M8 drawing 80/0\)$$,^mask list: none$$) \
	$(call gds_layers_case,rewritten,0,^gds_layers: PASS .* no metal or via layer changed$$,^mask list: none$$) \
	$(call gds_layers_case,changed-cell,1,^gds_layers: FAIL base layers differ \(LISD drawing 17/0\)$$,^mask list: none$$) \
	$(call gds_layers_case,duplicated-cell,1,^gds_layers: FAIL base layers differ \(.*BOUNDARY drawing 100/0 shape count.*\)$$,^mask list: none$$) \
	$(call gds_layers_case,moved-macro,1,^gds_layers: FAIL base layers differ \(empty-cell placements\)$$,^mask list: none$$) \
	$(call gds_layers_case,m3-duplicate,0,^gds_layers: PASS .* no metal or via layer changed$$,^same mask. other shape count: M3$$) \
	$(call gds_layers_case,new-layer,1,^gds_layers: FAIL base layers differ \(SRAMDRC drawing 99/0\)$$,^99/0 .* only in new) \
	$(call gds_layers_case,other-dbu,1,^gds_layers: FAIL database units differ,.) \
	$(call gds_layers_case,no-top,1,^gds_layers: FAIL top cell wdp not found in the new GDS,.) \
	$(call gds_layers_case,truncated,1,^gds_layers: FAIL cannot read the new GDS,.) \
	$(call gds_layers_case,missing,1,^gds_layers: FAIL cannot read the new GDS .*no such file$$,.) \
	rm -f $(GDS_LAYERS_SELFTEST_DIR)/*.gds; \
	if [ $$status -eq 0 ]; then echo "gds-layers-selftest: every copy gave the required verdict"; \
	else echo "gds-layers-selftest: FAIL"; fi; \
	exit $$status
