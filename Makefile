# ============================================================================
#  Makefile   Build, test and sign-off of Heinola-WDP
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON         := $(ROOT)/build/venv/bin/python
SIGNOFF_CONFIG := signoff/wdp.toml
SIGNOFF_CORES  ?= 8

include $(ROOT)/flow/flow.mk
include $(ROOT)/flow/eco.mk
include $(ROOT)/flow/eco2.mk
include $(ROOT)/flow/eco3.mk
include $(ROOT)/flow/phy_abstract.mk

.PHONY: ci test model-test docs-check function bench mutants coverage early model deps

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

# The order puts the quick checks first, so a broken source fails early.
# The compact derivative's layout is placed, proved and checked the same way.
# The release 2.3 and 2.4 copies of the sources run their model tests and
# benches, and their new runs must fail on the RTL they mend. The PHY
# abstract and the checks of the wiring over it are run on their bad inputs.
ci: docs-check model-test function bench-4state eco2-ci eco3-ci phy-checks flow-ci early flow-ci-compact
	@echo "CI: all steps passed"

# The release 2.2 copy, outside CI since release 2.3
.PHONY: eco-ci phy-checks
eco-ci: eco-model-test eco-bench eco-bench-4state

phy-checks: phy-abstract-views check-phy-abstract check-phy-abstract-selftest check-macro-wires-selftest

.PHONY: flow-ci-compact
flow-ci-compact:
	$(MAKE) --no-print-directory LAYOUT=compact flow-ci early

test: ci

deps:
	bash scripts/install_deps.sh

# ----------------------------------------------------------------------------
#  Specification and reference model
# ----------------------------------------------------------------------------

docs-check:
	python3 doc/gen_code_tables.py --check

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	$(MAKE) -C model/protocol all broken

# ----------------------------------------------------------------------------
#  Sign-off command, in parts
# ----------------------------------------------------------------------------

# Bench, coverage and mutants share one build of the bench.
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/function

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_CORES) \
	    --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_CORES) \
	    --out build/signoff/coverage

# ----------------------------------------------------------------------------
#  Four-state bench
# ----------------------------------------------------------------------------

# The sign-off bench runs in two states, so the same runs are repeated in the
# simulator, where an unknown value shows. A run passes on exit 0 with a
# BENCH PASS line and no BENCH FAIL line.
BENCH4_DIR     ?= build/bench4
BENCH4_FILES   ?= tb/bench.f
BENCH4_TESTS   ?= workload merge_stress errors codes reset full protocol merge_pulse regs
BENCH4_TIMEOUT := 120

.PHONY: bench-4state

bench-4state:
	mkdir -p $(BENCH4_DIR)
	simulator="$(firstword $(call SIM_RUN,wdp_tb,$(BENCH4_FILES)))"; \
	[ -n "$$simulator" ] && [ -x "$$simulator" ] || { \
	    echo "bench-4state: FAIL no simulator command"; exit 1; }
	status=0; failed=""; \
	for test in $(BENCH4_TESTS); do \
	    log=$(BENCH4_DIR)/$$test.log; \
	    code=0; \
	    timeout $(BENCH4_TIMEOUT) $(call SIM_RUN,wdp_tb,$(BENCH4_FILES)) +test=$$test > $$log 2>&1 || code=$$?; \
	    if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	        echo "bench-4state: $$test PASS"; \
	    else \
	        status=1; failed="$$failed $$test"; \
	        echo "bench-4state: $$test FAIL (exit $$code, log $$log)"; \
	        grep -E "^(MISMATCH|PART .* FAILED|BENCH FAIL)" $$log | head -20 || tail -10 $$log; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-4state: all runs passed"; \
	else echo "bench-4state: FAIL$$failed"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
#  Both layouts side by side
# ----------------------------------------------------------------------------

# The final pictures of release 2.0 and its compact derivative, at the same
# scale (both are 139.32 um high, drawn 400 pixels high), over their
# placement density and estimated congestion, and the top row at half size,
# both with 256 colors.
LAYOUT_PAIR         := build/layout_pair.png
LAYOUT_PAIR_SMALL   := build/layout_pair_small.png

.PHONY: layout-pair
layout-pair:
	$(MAKE) --no-print-directory LAYOUT=wdp final-picture
	$(MAKE) --no-print-directory LAYOUT=compact final-picture
	command -v convert >/dev/null || { apt-get update -q && apt-get install -y -q imagemagick; }
	convert -background white \
	    \( build/flow/final.png build/compact/flow/final.png -splice 12x0 +append \) \
	    \( build/flow/final_density.png build/compact/flow/final_density.png -splice 12x0 +append \) \
	    \( build/flow/final_rudy.png build/compact/flow/final_rudy.png -splice 12x0 +append \) \
	    -splice 0x12 -append -resize 75% PNG8:$(LAYOUT_PAIR)
	convert -background white build/flow/final.png build/compact/flow/final.png -splice 12x0 +append \
	    -resize 50% PNG8:$(LAYOUT_PAIR_SMALL)
	echo "layout-pair: $(LAYOUT_PAIR) and $(LAYOUT_PAIR_SMALL)"

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(LAYOUT_SIGNOFF) --early $(FLOW_RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
	    --out $(LAYOUT_BUILD)/signoff/early
