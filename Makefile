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

.PHONY: ci test model-test docs-check function bench mutants coverage early model deps

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------

# The order puts the quick checks first, so a broken source fails early.
ci: docs-check model-test function flow-ci early
	@echo "CI: all steps passed"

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

early: $(FLOW_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def -j $(SIGNOFF_CORES) \
	    --out build/signoff/early
