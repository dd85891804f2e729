# ============================================================================
#  Makefile : protocol model checks, outside CI
# ============================================================================

BUILD      ?= ../../build/model_protocol
THREADS    ?= 2
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC    ?= cc

# ----------------------------------------------------------------------------
#  One check
# ----------------------------------------------------------------------------
# $(1) run name, $(2) model, $(3) constants as NAME=VALUE, $(4) pass or fail.
# A run that expects failure passes only on a reported violation, never on a
# time-out, a crash or a missing constant.

define check
	@set -e; \
	out=$(BUILD)/$(1); \
	mkdir -p $(BUILD); \
	cp $(2).m $$out.m; \
	for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^ +$$name +: " $$out.m || { echo "$(1): no constant $$name in $(2).m"; exit 1; }; \
	  sed -Ei "s/^( +$$name +: ).*;/\1$$value;/" $$out.m; \
	done; \
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $$out.c $$out.m; \
	$(CC) -O2 -mcx16 -o $$out $$out.c -lpthread; \
	start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $$out.log | tail -n 1); \
	violation=$$(grep -E -A2 'error trace for the error|liveness property .* violated' $$out.log \
	  | sed -n 's/^[[:space:]]*\(liveness property .*violated\|[^[:space:]].*\)$$/\1/p' \
	  | grep -v -E '^(The following|Startstate|--)' | head -n 1); \
	printf '%-22s %9s states %5s s  ' $(1) "$${states:-?}" $$seconds; \
	if [ $$status -eq 124 ]; then echo "TIME-OUT after $(TIME_LIMIT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$out.log; then echo pass; \
	  else echo "FAIL: $${violation:-exit status $$status}"; grep 'fired\.$$' $$out.log | grep -v Startstate; exit 1; fi; \
	else \
	  if [ $$status -eq 1 ] && [ -n "$$violation" ] && grep -q 'error(s) found' $$out.log; then \
	    echo "fails as expected: $$violation"; grep 'fired\.$$' $$out.log | grep -v Startstate | sed 's/^/    /'; \
	  else echo "NOT CAUGHT (exit status $$status)"; exit 1; fi; \
	fi
endef

# ----------------------------------------------------------------------------
#  Targets
# ----------------------------------------------------------------------------

.PHONY: all broken clean

all:
	$(call check,slot_merge,slot_merge,,pass)
	$(call check,slot_merge_entries_2,slot_merge,ENTRIES=2,pass)
	$(call check,queue_port,queue_port,,pass)

broken:
	$(call check,slot_merge_one_retry,slot_merge,VARIANT=1,fail)
	$(call check,slot_merge_ue_written,slot_merge,VARIANT=2,fail)
	$(call check,slot_merge_ready_only,slot_merge,VARIANT=3,fail)
	$(call check,slot_merge_short_quiet,slot_merge,VARIANT=4,fail)
	$(call check,queue_port_writeback_4,queue_port,WRITEBACK=4,fail)
	$(call check,queue_port_issue_age_3,queue_port,ISSUE_AGE=3,fail)

clean:
	rm -rf $(BUILD)
