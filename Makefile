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
FLOW_COMMON := flow/config.tcl flow/common.tcl constraints/core_clock.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc)

.PHONY: all synth floorplan grid scan global_place stitch place place_report early check versions clean
.PHONY: cts global_route route eco final gds clock_report views signoff
all: place_report check

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(RTL_FILES) tools/synth.tcl flow/config.tcl constraints/core_clock.tcl constraints/func.sdc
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

# GDS of the final layout, streamed with the platform's layer map
gds: $(LAYOUT_DIR)/6_final.gds
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb tools/stream_gds.py
	$(STREAM_GDS) -rd def_file=$(LAYOUT_DIR)/6_final.def -rd gds_file=$@ > $(LOG_DIR)/6_final_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_final_gds.log; exit 1; }
	tail -1 $(LOG_DIR)/6_final_gds.log

# Clock insertion delay and skew at each corner, on the extracted final layout
CORNERS := slow typical fast
CLOCK_REPORTS := $(foreach corner,$(CORNERS),$(LAYOUT_DIR)/reports/clock_$(corner).txt)
clock_report: $(CLOCK_REPORTS)
	tail -qn 1 $(CLOCK_REPORTS)
$(LAYOUT_DIR)/reports/clock_%.txt: $(LAYOUT_DIR)/6_final.odb scripts/clock_tree.tcl
	CLOCK_DATABASE=$< CLOCK_CORNER=$* CLOCK_REPORT=$@.new $(LAYOUT) scripts/clock_tree.tcl > $(LOG_DIR)/clock_$*.log 2>&1; status=$$?; tail -1 $(LOG_DIR)/clock_$*.log; \
	  if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Slack by endpoint class in every mode, at the slow and fast corners
TIMING_CLASS_REPORTS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(LAYOUT_DIR)/reports/classes_$(mode)_$(corner).txt))
.PHONY: timing_classes
timing_classes: $(TIMING_CLASS_REPORTS)
	cat $(TIMING_CLASS_REPORTS)
$(LAYOUT_DIR)/reports/classes_%.txt: $(LAYOUT_DIR)/6_final.odb scripts/timing_classes.tcl $(BUILD_DIR)/views/joaquinite_slow.lib $(BUILD_DIR)/views/joaquinite_fast.lib
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	BUILD_DIR=$(BUILD_DIR) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_REPORT=$@.new $(LAYOUT) scripts/timing_classes.tcl > $(LOG_DIR)/classes_$*.log 2>&1; status=$$?; \
	tail -1 $(LOG_DIR)/classes_$*.log; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Setup and hold slack by class of path in every mode at the slow and fast
# corners, with one worst path of each class
SPEED_REPORTS := $(foreach mode,$(MODES),$(foreach corner,slow fast,$(LAYOUT_DIR)/reports/speed_$(mode)_$(corner).txt))
.PHONY: speed_classes
speed_classes: $(SPEED_REPORTS)
	for report in $(SPEED_REPORTS); do sed -n '1,/^Worst setup path/p' $$report; done
$(LAYOUT_DIR)/reports/speed_%.txt: $(LAYOUT_DIR)/6_final.odb scripts/speed_classes.tcl $(BUILD_DIR)/views/joaquinite_slow.lib $(BUILD_DIR)/views/joaquinite_fast.lib
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	BUILD_DIR=$(BUILD_DIR) SPEED_MODE=$$mode SPEED_CORNER=$$corner SPEED_REPORT=$@.new $(LAYOUT) scripts/speed_classes.tcl > $(LOG_DIR)/speed_$*.log 2>&1; status=$$?; \
	tail -1 $(LOG_DIR)/speed_$*.log; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Hold buffers by the class of the pins they serve, on the final layout
HOLD_REPORT := $(LAYOUT_DIR)/reports/hold_buffers.txt
.PHONY: hold_buffers
hold_buffers: $(HOLD_REPORT)
	cat $(HOLD_REPORT)
$(HOLD_REPORT): $(LAYOUT_DIR)/6_final.odb scripts/hold_buffers.tcl
	BUILD_DIR=$(BUILD_DIR) HOLD_REPORT=$@.new $(LAYOUT) scripts/hold_buffers.tcl > $(LOG_DIR)/hold_buffers.log 2>&1; status=$$?; \
	tail -1 $(LOG_DIR)/hold_buffers.log; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# Hand-off views: LEF, netlist and SDC per mode, then SPEF and Liberty per corner, and the GDS
VIEW_DIR := $(BUILD_DIR)/views
VIEW_FILES := $(VIEW_DIR)/joaquinite.lef $(foreach corner,$(CORNERS),$(VIEW_DIR)/joaquinite_$(corner).lib) $(VIEW_DIR)/joaquinite.gds
views: $(VIEW_FILES)
$(VIEW_DIR)/joaquinite.lef: $(LAYOUT_DIR)/6_final.odb flow/views.tcl
	mkdir -p $(VIEW_DIR)
	BUILD_DIR=$(BUILD_DIR) VIEW=abstract $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_abstract.log 2>&1 || { tail -20 $(LOG_DIR)/views_abstract.log; exit 1; }
	tail -1 $(LOG_DIR)/views_abstract.log
$(VIEW_DIR)/joaquinite_%.lib: $(LAYOUT_DIR)/6_final.odb flow/views.tcl
	mkdir -p $(VIEW_DIR)
	BUILD_DIR=$(BUILD_DIR) VIEW=$* $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }
	tail -1 $(LOG_DIR)/views_$*.log
$(VIEW_DIR)/joaquinite.gds: $(LAYOUT_DIR)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Sign-off of the whole block, built from the sources up to its GDS and views
# The whole run records its figures in runs/signoff.csv. The one_lane and idle
# power runs go beside it, each in its own folder, and the project's own checks
# of the final layout follow. Every part runs even when another fails, so that
# one run shows every miss.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD_DIR)/signoff/joaquinite
.PHONY: signoff signoff_whole signoff_power signoff_scripts
signoff: $(LAYOUT_DIR)/6_final.gds views
	status=0; \
	$(MAKE) -k -j 3 signoff_whole $(foreach workload,one_lane idle,signoff_power_$(workload)) || status=1; \
	$(MAKE) -k signoff_scripts CHECK_STAGE=6_final EQ_STAGE=6_final POWER_FULL_LOAD=$(SIGNOFF_OUT)/report.json || status=1; \
	echo "make signoff: exit $$status"; exit $$status
signoff_whole:
	$(SIGNOFF) run signoff/joaquinite.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(BUILD_DIR)/signoff_whole.log 2>&1; \
	  status=$$?; grep -v '^ *$$' $(BUILD_DIR)/signoff_whole.log | tail -3; exit $$status
signoff_power_%:
	$(SIGNOFF) run signoff/joaquinite.toml --only power -D workload=$* -j 2 --out $(POWER_REPORT_DIR)/$* > $(BUILD_DIR)/signoff_power_$*.log 2>&1; \
	  status=$$?; grep -v '^ *$$' $(BUILD_DIR)/signoff_power_$*.log | tail -2; exit $$status
signoff_scripts: clock_report control_trees timing_classes speed_classes hold_buffers equivalence scan_chains four_state gated_flops vt_mix idle_srams idle_srams_netlist power_ratios bump_sources abstract_timing abstract_route sram_budget

# Constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_3_place.odb
	$(SIGNOFF) run signoff/joaquinite.toml --early $(LAYOUT_DIR)/3_3_place.def

# Floorplan and scan targets on the placed design
check: $(LAYOUT_DIR)/3_3_place.odb
	BUILD_DIR=$(BUILD_DIR) $(LAYOUT) flow/check_place.tcl

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD_DIR)/views

# Checks of the targets that the sign-off command does not measure
include scripts/checks.mk
include tools/equivalence.mk
include tools/mutant_proofs.mk
include tools/hierarchy.mk
include scripts/abstract.mk
include scripts/sram_budget.mk

# Reference model tests
.PHONY: model_tests function ci
model_tests:
	python3 -m pytest -q model

# Bench, coverage and mutants on the RTL
function:
	$(SIGNOFF) run signoff/joaquinite.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# Continuous integration: the README's test command
ci: model_tests period_check function place_report placed_timing check early equivalence four_state gated_flops vt_mix scan_chains bump_sources
