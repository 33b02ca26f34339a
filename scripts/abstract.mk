# Timing abstract against the flat block

# The check times the final layout flat, then the block's slow Liberty and LEF
# in a top with a register at each functional port, and compares the worst
# slack of each port group. It reads the views that make views writes and
# fails when one is missing or older than the final layout.
# ABSTRACT_LIBERTY names another Liberty to try in the top, and ABSTRACT_DIR
# another folder for the results.
ABSTRACT_DIR ?= $(BUILD_DIR)/abstract_timing
ABSTRACT_VIEW_DIR := $(BUILD_DIR)/views
ABSTRACT_LIBERTY ?= $(ABSTRACT_VIEW_DIR)/joaquinite_slow.lib
ABSTRACT_SPEF := $(ABSTRACT_VIEW_DIR)/joaquinite_slow.spef
ABSTRACT_LEF := $(ABSTRACT_VIEW_DIR)/joaquinite.lef
ABSTRACT_SETTINGS = BUILD_DIR=$(BUILD_DIR) ABSTRACT_DIR=$(ABSTRACT_DIR) ABSTRACT_LIBERTY=$(ABSTRACT_LIBERTY) \
  ABSTRACT_SPEF=$(ABSTRACT_SPEF) ABSTRACT_LEF=$(ABSTRACT_LEF)

.PHONY: abstract_timing
abstract_timing:
	mkdir -p $(ABSTRACT_DIR)
	rm -f $(ABSTRACT_DIR)/flat.txt $(ABSTRACT_DIR)/model.txt
	for view in $(ABSTRACT_LIBERTY) $(ABSTRACT_SPEF) $(ABSTRACT_LEF); do \
	  if [ ! -f $$view ] || [ $(LAYOUT_DIR)/6_final.odb -nt $$view ]; then \
	    echo "FAIL: $$view is missing or older than $(LAYOUT_DIR)/6_final.odb; run make views"; exit 1; \
	  fi; \
	done
	$(ABSTRACT_SETTINGS) ABSTRACT_PART=flat $(LAYOUT) scripts/abstract_timing.tcl > $(ABSTRACT_DIR)/flat.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/flat.log; echo "FAIL: flat timing"; exit 1; }
	tail -1 $(ABSTRACT_DIR)/flat.log
	$(ABSTRACT_SETTINGS) ABSTRACT_PART=model $(LAYOUT) scripts/abstract_timing.tcl > $(ABSTRACT_DIR)/model.log 2>&1 || { tail -20 $(ABSTRACT_DIR)/model.log; echo "FAIL: abstract timing"; exit 1; }
	tail -2 $(ABSTRACT_DIR)/model.log
	python3 scripts/abstract_timing.py $(ABSTRACT_DIR)/flat.txt $(ABSTRACT_DIR)/model.txt $(ABSTRACT_LIBERTY)

# Trial route from a larger die to every signal pin of the LEF
ROUTE_DIR ?= $(BUILD_DIR)/abstract_route
ROUTE_LEF ?= $(ABSTRACT_LEF)
.PHONY: abstract_route
abstract_route: $(ROUTE_LEF)
	mkdir -p $(ROUTE_DIR)
	ROUTE_LEF=$(ROUTE_LEF) ROUTE_DIR=$(ROUTE_DIR) $(LAYOUT) scripts/abstract_route.tcl > $(ROUTE_DIR)/route.log 2>&1; status=$$?; \
	  tail -1 $(ROUTE_DIR)/route.log; exit $$status
