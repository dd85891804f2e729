# ============================================================================
#  cell_classes.mk   Cell counts by class at each layout stage
# ============================================================================

# CELL_CLASSES_RESULTS can name the results folder of another build.
CELL_CLASSES_RESULTS ?= $(FLOW_RESULTS)
CELL_CLASSES_DIR     ?= $(WDP_BUILD)/cell_classes
CELL_CLASSES_TIMEOUT ?= 300
CELL_CLASSES_STAGES  := synthesis:1_synth floorplan:2_floorplan placement:3_place \
                        clock_tree:4_cts route:5_route final:6_final

.PHONY: cell-classes cell-classes-selftest

# The walk over the database runs on one thread.
cell-classes cell-classes-selftest: LAYOUT_THREADS = 1

# $(call cell_classes_run,DATABASE,STAGE) writes STAGE.txt, STAGE.log and STAGE.cells
cell_classes_run = CELL_CLASSES_DB=$(1) CELL_CLASSES_OUT=$(CELL_CLASSES_DIR)/$(2).txt \
    CELL_CLASSES_LIST=$(CELL_CLASSES_DIR)/$(2).cells \
    timeout $(CELL_CLASSES_TIMEOUT) $(LAYOUT_RUN) $(WDP_ROOT)/scripts/cell_classes.tcl \
    > $(CELL_CLASSES_DIR)/$(2).log 2>&1

# ----------------------------------------------------------------------------
#  Table
# ----------------------------------------------------------------------------

cell-classes:
	rm -rf $(CELL_CLASSES_DIR)
	mkdir -p $(CELL_CLASSES_DIR)
	for entry in $(CELL_CLASSES_STAGES); do \
	    stage=$${entry%%:*}; database=$(CELL_CLASSES_RESULTS)/$${entry#*:}.odb; \
	    $(call cell_classes_run,$$database,$$stage) || { tail -5 $(CELL_CLASSES_DIR)/$$stage.log; \
	        echo "cell-classes: FAIL no classes from $$database"; exit 1; }; \
	done
	python3 -B $(WDP_ROOT)/scripts/cell_table.py $(CELL_CLASSES_DIR) $(CELL_CLASSES_DIR)/table.rst \
	    --results $(CELL_CLASSES_RESULTS)
	cat $(CELL_CLASSES_DIR)/table.rst

# ----------------------------------------------------------------------------
#  Self-test
# ----------------------------------------------------------------------------

# A missing database, a missing stage and a line that the table cannot read
# must each stop the run.
CELL_CLASSES_SELFTEST := $(CELL_CLASSES_DIR)/selftest

cell-classes-selftest:
	test -f $(CELL_CLASSES_DIR)/final.txt || { echo "cell-classes-selftest: run cell-classes first"; exit 1; }
	rm -rf $(CELL_CLASSES_SELFTEST)
	mkdir -p $(CELL_CLASSES_SELFTEST)/no_stage $(CELL_CLASSES_SELFTEST)/bad_line
	if $(call cell_classes_run,$(CELL_CLASSES_SELFTEST)/missing.odb,selftest/missing); then \
	    echo "cell-classes passed a missing database"; exit 1; fi
	cp $(CELL_CLASSES_DIR)/*.txt $(CELL_CLASSES_SELFTEST)/no_stage
	rm $(CELL_CLASSES_SELFTEST)/no_stage/clock_tree.txt
	if python3 -B $(WDP_ROOT)/scripts/cell_table.py $(CELL_CLASSES_SELFTEST)/no_stage \
	    $(CELL_CLASSES_SELFTEST)/no_stage.rst 2> $(CELL_CLASSES_SELFTEST)/no_stage.log; then \
	    echo "cell_table.py passed a missing stage"; exit 1; fi
	grep -q "clock_tree.txt: missing" $(CELL_CLASSES_SELFTEST)/no_stage.log
	cp $(CELL_CLASSES_DIR)/*.txt $(CELL_CLASSES_SELFTEST)/bad_line
	sed -i '2a class hold.scan_shift twelve 1.000' $(CELL_CLASSES_SELFTEST)/bad_line/route.txt
	if python3 -B $(WDP_ROOT)/scripts/cell_table.py $(CELL_CLASSES_SELFTEST)/bad_line \
	    $(CELL_CLASSES_SELFTEST)/bad_line.rst 2> $(CELL_CLASSES_SELFTEST)/bad_line.log; then \
	    echo "cell_table.py passed an unparsed line"; exit 1; fi
	grep -q "unparsed line" $(CELL_CLASSES_SELFTEST)/bad_line.log
	echo "cell-classes failed as expected:"
	tail -1 $(CELL_CLASSES_SELFTEST)/missing.log
	cat $(CELL_CLASSES_SELFTEST)/no_stage.log $(CELL_CLASSES_SELFTEST)/bad_line.log
