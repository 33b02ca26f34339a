# Size by unit

# Settings
# The Makefile includes this file after its own settings, whose BUILD_DIR,
# RTL_FILES, SYNTH_DIR and NETLIST it uses. The three-lane run is held to the
# flat synthesis of the flow; no flat run stands beside the two-lane one.
SIZE_DIR := $(BUILD_DIR)/size
SIZE_REPORT := runs/size_by_unit.txt
SIZE_INPUTS := $(RTL_FILES) tools/hierarchy.tcl flow/config.tcl constraints/core_clock.tcl constraints/func.sdc

# Programs
HIERARCHY_SYNTHESIS = gatesyn tools/hierarchy.tcl

# Synthesise by hierarchy at three and two lanes, then join the reports
.PHONY: size_report
size_report: $(SIZE_DIR)/lanes_3/units.txt $(SIZE_DIR)/lanes_2/units.txt
	{ echo "Made by make size_report: synthesis that keeps the hierarchy (tools/hierarchy.tcl), NUM_LANES 3 and 2."; \
	  echo "Cells include the macros. Areas are cell outlines, every flop at its scan twin's size."; \
	  echo; cat $^; } > $(SIZE_REPORT)
	@echo "size_report: wrote $(SIZE_REPORT)"

$(SIZE_DIR)/lanes_3/units.txt: $(SIZE_INPUTS) $(NETLIST)
	mkdir -p $(@D)
	$(HIERARCHY_SYNTHESIS) $(@D) 3 $(SYNTH_DIR)/results.txt $(RTL_FILES) > $(@D)/hierarchy.log 2>&1 || { tail -30 $(@D)/hierarchy.log; exit 1; }
	grep -h "^Flat:" $@

$(SIZE_DIR)/lanes_2/units.txt: $(SIZE_INPUTS)
	mkdir -p $(@D)
	$(HIERARCHY_SYNTHESIS) $(@D) 2 none $(RTL_FILES) > $(@D)/hierarchy.log 2>&1 || { tail -30 $(@D)/hierarchy.log; exit 1; }
	grep -h "^By hierarchy:" $@
