# SRAM timing budget from the final layout

# The script times the final layout once at the slow and once at the fast
# corner, each with the corner's SPEF from the views, and writes what compiled
# views of the SRAM macros may have for the block to close. It fails when the
# layout or a SPEF is missing, and never rebuilds them. SRAM_MASTERS names
# other macro types to look for, and SRAM_BUDGET_DIR another folder.
SRAM_BUDGET_DIR ?= $(BUILD_DIR)/sram_budget
SRAM_MASTERS ?= fakeram7_256x256 fakeram_256x64
SRAM_BUDGET_CORNERS := slow fast

.PHONY: sram_budget
sram_budget:
	mkdir -p $(SRAM_BUDGET_DIR)
	rm -f $(SRAM_BUDGET_DIR)/budget.txt $(foreach corner,$(SRAM_BUDGET_CORNERS),$(SRAM_BUDGET_DIR)/sram_$(corner).txt)
	for input in $(LAYOUT_DIR)/6_final.odb $(foreach corner,$(SRAM_BUDGET_CORNERS),$(BUILD_DIR)/views/joaquinite_$(corner).spef); do \
	  if [ ! -f $$input ]; then echo "FAIL: $$input is missing"; exit 1; fi; \
	done
	for corner in $(SRAM_BUDGET_CORNERS); do \
	  BUILD_DIR=$(BUILD_DIR) SRAM_CORNER=$$corner SRAM_MASTERS="$(SRAM_MASTERS)" SRAM_REPORT=$(SRAM_BUDGET_DIR)/sram_$$corner.txt \
	    $(LAYOUT) scripts/sram_budget.tcl > $(SRAM_BUDGET_DIR)/sram_$$corner.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^Wrote ' $(SRAM_BUDGET_DIR)/sram_$$corner.log; then \
	    tail -3 $(SRAM_BUDGET_DIR)/sram_$$corner.log; echo "FAIL: SRAM budget at the $$corner corner"; exit 1; \
	  fi; \
	done
	cat $(foreach corner,$(SRAM_BUDGET_CORNERS),$(SRAM_BUDGET_DIR)/sram_$(corner).txt) > $(SRAM_BUDGET_DIR)/budget.txt
	cat $(SRAM_BUDGET_DIR)/budget.txt
