# ============================================================================
#  eco.mk   Release 1.2 functional ECO on the release 1.1 layout
# ============================================================================

# rtl/, tb/ and model/ stay at release 1.1, so that the base flow rebuilds
# its layout exactly. The ECO's changes stand as patches in eco/, applied
# here to a copy.
ECO_SRC             := $(WDP_ROOT)/build/eco/src
ECO_PATCHES         := $(sort $(wildcard $(WDP_ROOT)/eco/*.patch))
ECO_CONFIG          := signoff/wdp_eco.toml

.PHONY: eco-src eco-bench eco-model-test

eco-src: $(ECO_SRC)/.applied

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(wildcard $(WDP_ROOT)/rtl/*.sv) $(WDP_ROOT)/tb/wdp_tb.sv \
                     $(wildcard $(WDP_ROOT)/model/*.py $(WDP_ROOT)/model/tests/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(WDP_ROOT)/rtl $(WDP_ROOT)/tb $(WDP_ROOT)/model $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$(basename $$patch)"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# The bench of the ECO's configuration, as CI runs it
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) \
	    --out build/signoff/eco_bench
