# Joaquinite-CMP build
# build/ holds every result; it may be a plain folder or a link to a larger disk.

BUILD_DIR ?= build
include tools/tools.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD_DIR)/synth
LAYOUT_DIR := $(BUILD_DIR)/layout
LOG_DIR := $(LAYOUT_DIR)/logs
NETLIST := $(SYNTH_DIR)/joaquinite.v
MODES := func shift mbist
FLOW_COMMON := flow/config.tcl flow/common.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc)

.PHONY: all synth floorplan grid scan global_place stitch place place_report early check versions clean
.PHONY: cts global_route route eco final gds picture clock_report views signoff
all: place_report check

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) tools/synth.tcl flow/config.tcl constraints/func.sdc
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Layout stages, each from the database of the one before
define stage
$(LAYOUT_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_COMMON)
	mkdir -p $(LOG_DIR)
	BUILD_DIR=$(BUILD_DIR) $(LAYOUT) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	tail -3 $(LOG_DIR)/$(1).log
endef
$(eval $(call stage,2_1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_2_grid,grid,$(LAYOUT_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_scan_swap,scan_swap,$(LAYOUT_DIR)/2_2_grid.odb))
$(eval $(call stage,3_1_global_place,place,$(LAYOUT_DIR)/2_3_scan_swap.odb))
$(eval $(call stage,3_2_scan_stitch,scan_stitch,$(LAYOUT_DIR)/3_1_global_place.odb))
$(eval $(call stage,3_3_place,detail_place,$(LAYOUT_DIR)/3_2_scan_stitch.odb))

$(eval $(call stage,4_1_cts,cts,$(LAYOUT_DIR)/3_3_place.odb))
$(eval $(call stage,4_2_repair,repair,$(LAYOUT_DIR)/4_1_cts.odb))
$(eval $(call stage,5_1_global_route,global_route,$(LAYOUT_DIR)/4_2_repair.odb))
$(eval $(call stage,5_2_route,detail_route,$(LAYOUT_DIR)/5_1_global_route.odb))
$(eval $(call stage,5_3_eco,eco,$(LAYOUT_DIR)/5_2_route.odb))
$(eval $(call stage,6_final,fill,$(LAYOUT_DIR)/5_3_eco.odb))

floorplan: $(LAYOUT_DIR)/2_1_floorplan.odb
grid: $(LAYOUT_DIR)/2_2_grid.odb
scan: $(LAYOUT_DIR)/2_3_scan_swap.odb
global_place: $(LAYOUT_DIR)/3_1_global_place.odb
stitch: $(LAYOUT_DIR)/3_2_scan_stitch.odb
place: $(LAYOUT_DIR)/3_3_place.odb
cts: $(LAYOUT_DIR)/4_2_repair.odb
global_route: $(LAYOUT_DIR)/5_1_global_route.odb
route: $(LAYOUT_DIR)/5_2_route.odb
eco: $(LAYOUT_DIR)/5_3_eco.odb
final: $(LAYOUT_DIR)/6_final.odb

# Placed timing in every mode
PLACE_REPORTS := $(foreach mode,$(MODES),$(LAYOUT_DIR)/reports/place_$(mode).txt)
place_report: $(PLACE_REPORTS)
$(LAYOUT_DIR)/reports/place_%.txt: $(LAYOUT_DIR)/3_3_place.odb flow/report_place.tcl
	BUILD_DIR=$(BUILD_DIR) MODE=$* $(LAYOUT) flow/report_place.tcl > $(LOG_DIR)/report_$*.log 2>&1 || { tail -30 $(LOG_DIR)/report_$*.log; exit 1; }
	head -4 $@

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_3_place.odb
	signoff run signoff/joaquinite.toml --early $(LAYOUT_DIR)/3_3_place.def

# Floorplan and scan targets on the placed design
check: $(LAYOUT_DIR)/3_3_place.odb
	BUILD_DIR=$(BUILD_DIR) $(LAYOUT) flow/check_place.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR)

# Checks of the targets that the sign-off command does not measure
include scripts/checks.mk
-include tools/eqcheck.mk

# Reference model tests
.PHONY: model_tests function ci
model_tests:
	python3 -m pytest -q model

# Bench, coverage and mutants on the RTL
function:
	signoff run signoff/joaquinite.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# Continuous integration: the README's test command
ci: model_tests function place_report check early eqcheck four_state gated_flops vt_mix scan_chains
