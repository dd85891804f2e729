# ============================================================================
#  phy_abstract.mk   PHY abstract checks and wiring over the macros
# ============================================================================

PHY_CHECKS_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PHY_CHECKS_DIR        := $(PHY_CHECKS_ROOT)/build/phy_checks
PHY_CHECKS_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef
PHY_CHECKS_TECH_LEF   := $(PHY_CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef
PHY_CHECKS_CELL_LEFS  := $(foreach vt,L R SL,$(PHY_CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                         $(wildcard $(PHY_CHECKS_LEF_DIR)/fakeregfile_*.lef)
PHY_CHECKS_TIMEOUT    ?= 600

PHY_ABSTRACT_LEF      ?= $(PHY_CHECKS_ROOT)/views/phy_dfi_dp.lef
PHY_ABSTRACT_OLD_LEF  := $(PHY_CHECKS_ROOT)/views/phy_dfi_dp_rel20.lef
PHY_ABSTRACT_REPORT   ?= $(PHY_CHECKS_DIR)/abstract.txt
PHY_REBUILT_DIR       := $(PHY_CHECKS_DIR)/rebuilt

MACRO_WIRES_DEF       ?= $(PHY_CHECKS_ROOT)/build/flow/results/asap7/wdp/base/6_final.def
MACRO_WIRES_PHY_LEF   ?= $(PHY_CHECKS_ROOT)/views/phy_dfi_dp.lef
MACRO_WIRES_REPORT    ?= $(PHY_CHECKS_DIR)/macro_wires.txt
MACRO_WIRES_ARGS       = --tech-lef $(PHY_CHECKS_TECH_LEF) $(addprefix --lef ,$(PHY_CHECKS_CELL_LEFS))

.PHONY: check-phy-abstract check-phy-abstract-selftest check-macro-wires check-macro-wires-selftest \
        phy-abstract-views

# The DEF is not a prerequisite. The flow has a rule for it, and make would
# otherwise start a layout to check one.

# $(1) name, $(2) report: passes on exit 0 with exactly one PASS line
phy_checks_verdict = \
    if [ $$code -eq 124 ]; then echo "$(1): FAIL timed out after $(PHY_CHECKS_TIMEOUT) s"; exit 1; fi; \
    passes=$$(grep -c '^$(1): PASS' $(2) || true); \
    if [ $$code -ne 0 ] || [ "$$passes" != 1 ]; then \
        echo "$(1): FAIL exit $$code, report $(2)"; exit 1; fi; \
    echo "$(1): report $(2)"

# ----------------------------------------------------------------------------
#  Abstract
# ----------------------------------------------------------------------------

check-phy-abstract:
	mkdir -p $(PHY_CHECKS_DIR)
	@code=0; timeout $(PHY_CHECKS_TIMEOUT) python3 -B $(PHY_CHECKS_ROOT)/scripts/check_phy_abstract.py \
	    --tech-lef $(PHY_CHECKS_TECH_LEF) $(PHY_ABSTRACT_LEF) > $(PHY_ABSTRACT_REPORT) 2>&1 || code=$$?; \
	cat $(PHY_ABSTRACT_REPORT); \
	$(call phy_checks_verdict,check-phy-abstract,$(PHY_ABSTRACT_REPORT))

# The release 2.0 abstract, copies of the checked one with one fault each,
# a cut and a missing file must fail, and the checked one must pass.
check-phy-abstract-selftest:
	rm -rf $(PHY_CHECKS_DIR)/abstract_selftest
	timeout $(PHY_CHECKS_TIMEOUT) python3 -B $(PHY_CHECKS_ROOT)/scripts/check_phy_abstract.py \
	    --tech-lef $(PHY_CHECKS_TECH_LEF) --old $(PHY_ABSTRACT_OLD_LEF) \
	    --selftest $(PHY_CHECKS_DIR)/abstract_selftest $(PHY_ABSTRACT_LEF)

# Both abstracts and the Liberty views written again, and held to the
# committed ones
phy-abstract-views:
	rm -rf $(PHY_REBUILT_DIR)
	mkdir -p $(PHY_REBUILT_DIR)/views
	python3 -B $(PHY_CHECKS_ROOT)/views/gen_phy_views.py --tech-lef $(PHY_CHECKS_TECH_LEF) \
	    --release-2.0-abstract --out $(PHY_REBUILT_DIR)/views
	@status=0; for view in phy_dfi_dp.lef phy_dfi_dp_rel20.lef phy_dfi_dp_ss.lib phy_dfi_dp_tt.lib \
	                       phy_dfi_dp_ff.lib; do \
	    if cmp -s $(PHY_CHECKS_ROOT)/views/$$view $(PHY_REBUILT_DIR)/views/$$view; then \
	        echo "phy-abstract-views: $$view is the generated one"; \
	    else echo "phy-abstract-views: FAIL views/$$view differs from $(PHY_REBUILT_DIR)/views/$$view"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
#  Wiring over the macros
# ----------------------------------------------------------------------------

check-macro-wires:
	mkdir -p $(dir $(MACRO_WIRES_REPORT))
	@test -f $(MACRO_WIRES_DEF) || { echo "check-macro-wires: FAIL no DEF $(MACRO_WIRES_DEF)"; exit 1; }
	@code=0; timeout $(PHY_CHECKS_TIMEOUT) python3 -B $(PHY_CHECKS_ROOT)/scripts/check_macro_wires.py \
	    $(MACRO_WIRES_ARGS) --phy-lef $(MACRO_WIRES_PHY_LEF) $(MACRO_WIRES_DEF) \
	    > $(MACRO_WIRES_REPORT) 2>&1 || code=$$?; \
	cat $(MACRO_WIRES_REPORT); \
	$(call phy_checks_verdict,check-macro-wires,$(MACRO_WIRES_REPORT))

# Small DEFs written by the script: one with only pin connections must
# pass, and each with a shape over a macro or an unreadable part must fail.
check-macro-wires-selftest:
	rm -rf $(PHY_CHECKS_DIR)/wires_selftest
	timeout $(PHY_CHECKS_TIMEOUT) python3 -B $(PHY_CHECKS_ROOT)/scripts/check_macro_wires.py \
	    $(MACRO_WIRES_ARGS) --phy-lef $(MACRO_WIRES_PHY_LEF) --selftest $(PHY_CHECKS_DIR)/wires_selftest
