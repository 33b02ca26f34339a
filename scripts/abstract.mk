# Timing abstract against the flat block

# The check times the final layout flat, then the block's Liberty and LEF in
# a top with a register at each functional port, and compares the worst slack
# of each port group. It runs at every corner of ABSTRACT_CORNERS in every mode
# of ABSTRACT_MODES, each pair in a folder of its own, and fails when any row
# fails. It reads the views that make views writes and fails when one is
# missing or older than the final layout.
# ABSTRACT_CORNERS=fast runs one corner. ABSTRACT_LIBERTY_slow, _typical and
# _fast name another Liberty to try in the top at that corner, and
# ABSTRACT_DIR another folder for the results.
ABSTRACT_DIR ?= $(BUILD_DIR)/abstract_timing
ABSTRACT_CORNERS ?= slow typical fast
ABSTRACT_MODES ?= func mbist
ABSTRACT_VIEW_DIR := $(BUILD_DIR)/views
ABSTRACT_LIBERTY_slow ?= $(ABSTRACT_VIEW_DIR)/joaquinite_slow.lib
ABSTRACT_LIBERTY_typical ?= $(ABSTRACT_VIEW_DIR)/joaquinite_typical.lib
ABSTRACT_LIBERTY_fast ?= $(ABSTRACT_VIEW_DIR)/joaquinite_fast.lib
ABSTRACT_LEF := $(ABSTRACT_VIEW_DIR)/joaquinite.lef
ABSTRACT_RUNS := $(foreach corner,$(ABSTRACT_CORNERS),$(corner)=$(ABSTRACT_LIBERTY_$(corner)))

.PHONY: abstract_timing
abstract_timing:
	mkdir -p $(ABSTRACT_DIR)
	for run in $(ABSTRACT_RUNS); do \
	  corner=$${run%%=*}; \
	  for view in $${run#*=} $(ABSTRACT_VIEW_DIR)/joaquinite_$$corner.spef $(ABSTRACT_LEF); do \
	    if [ ! -f $$view ] || [ $(LAYOUT_DIR)/6_final.odb -nt $$view ]; then \
	      echo "FAIL: $$view is missing or older than $(LAYOUT_DIR)/6_final.odb; run make views"; exit 1; \
	    fi; \
	  done; \
	done
	for run in $(ABSTRACT_RUNS); do \
	  corner=$${run%%=*}; \
	  for mode in $(ABSTRACT_MODES); do \
	    folder=$(ABSTRACT_DIR)/$${corner}_$$mode; \
	    mkdir -p $$folder; \
	    rm -f $$folder/flat.txt $$folder/model.txt; \
	    export BUILD_DIR=$(BUILD_DIR) ABSTRACT_DIR=$$folder ABSTRACT_CORNER=$$corner ABSTRACT_MODE=$$mode \
	      ABSTRACT_LIBERTY=$${run#*=} ABSTRACT_SPEF=$(ABSTRACT_VIEW_DIR)/joaquinite_$$corner.spef ABSTRACT_LEF=$(ABSTRACT_LEF); \
	    ABSTRACT_PART=flat $(LAYOUT) scripts/abstract_timing.tcl > $$folder/flat.log 2>&1 || { tail -20 $$folder/flat.log; echo "FAIL: flat timing at $$corner in $$mode"; exit 1; }; \
	    tail -1 $$folder/flat.log; \
	    ABSTRACT_PART=model $(LAYOUT) scripts/abstract_timing.tcl > $$folder/model.log 2>&1 || { tail -20 $$folder/model.log; echo "FAIL: abstract timing at $$corner in $$mode"; exit 1; }; \
	    tail -2 $$folder/model.log; \
	  done; \
	done
	python3 scripts/abstract_timing.py $(foreach corner,$(ABSTRACT_CORNERS),$(foreach mode,$(ABSTRACT_MODES),\
	  --run $(corner) $(mode) $(ABSTRACT_DIR)/$(corner)_$(mode) $(ABSTRACT_LIBERTY_$(corner))))

# Trial route from a larger die to every signal pin of the LEF
ROUTE_DIR ?= $(BUILD_DIR)/abstract_route
ROUTE_LEF ?= $(ABSTRACT_LEF)
.PHONY: abstract_route
abstract_route: $(ROUTE_LEF)
	mkdir -p $(ROUTE_DIR)
	ROUTE_LEF=$(ROUTE_LEF) ROUTE_DIR=$(ROUTE_DIR) $(LAYOUT) scripts/abstract_route.tcl > $(ROUTE_DIR)/route.log 2>&1; status=$$?; \
	  tail -1 $(ROUTE_DIR)/route.log; exit $$status
