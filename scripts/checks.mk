# Checks of the targets that the sign-off command does not measure

CHECK_DIR := $(BUILD_DIR)/checks
CHECK_STAGE ?= 3_3_place
CHECK_DATABASE := $(LAYOUT_DIR)/$(CHECK_STAGE).odb
CHECK_NETLIST := $(CHECK_DIR)/$(CHECK_STAGE).v
GATED_NETLIST ?= $(CHECK_NETLIST)
VT_DESIGN ?= $(LAYOUT_DIR)/$(CHECK_STAGE).def
POWER_REPORT_DIR ?= $(BUILD_DIR)/signoff/power
POWER_FULL_LOAD ?= $(POWER_REPORT_DIR)/full_load/report.json

.PHONY: period_check placed_timing checks scan_chains four_state gated_flops vt_mix idle_srams power_ratios bump_sources control_trees
checks: scan_chains four_state gated_flops vt_mix idle_srams idle_srams_netlist power_ratios bump_sources

# One core period in the constraints, design.json and the limits
period_check:
	python3 scripts/period_check.py

# Placed setup slack of func and mbist against -5% of the core period
placed_timing: $(LAYOUT_DIR)/reports/place_func.txt $(LAYOUT_DIR)/reports/place_mbist.txt
	python3 scripts/placed_timing.py $^

# Write the netlist of the checked stage
$(CHECK_NETLIST): $(CHECK_DATABASE) scripts/write_netlist.tcl
	mkdir -p $(CHECK_DIR)
	NETLIST_DATABASE=$< NETLIST_VERILOG=$@ $(LAYOUT) scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 || { tail -20 $(CHECK_DIR)/write_netlist.log; exit 1; }

# Shift a pattern through every scan chain
scan_chains: $(CHECK_NETLIST)
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --simulator "$(NETLIST_SIMULATOR)" --out $(CHECK_DIR)/scan_chains

# Control outputs after reset, in four states
four_state:
	python3 scripts/four_state.py --simulator "$(FOUR_STATE_SIMULATOR)" --out $(CHECK_DIR)/four_state

# Flops behind clock gates
gated_flops: $(GATED_NETLIST)
	python3 scripts/gated_flops.py $(GATED_NETLIST)

# Threshold-voltage mix
vt_mix: $(VT_DESIGN)
	python3 scripts/vt_mix.py $(VT_DESIGN)

# SRAM enables of idle lanes
idle_srams:
	python3 scripts/idle_srams.py --bench-builder "$(BENCH_BUILDER)" --out $(CHECK_DIR)/idle_srams

# SRAM enables of idle lanes in the netlist of the checked stage, scan held off
IDLE_NETLIST ?= $(CHECK_NETLIST)
.PHONY: idle_srams_netlist
idle_srams_netlist: $(IDLE_NETLIST)
	python3 scripts/idle_srams.py --netlist $(IDLE_NETLIST) --simulator "$(NETLIST_SIMULATOR)" --out $(CHECK_DIR)/idle_srams_netlist

# Standard-cell power of the idle and one-lane workloads
# Each report comes from a power run of the sign-off command with its own
# --out folder, named after the workload.
power_ratios:
	python3 scripts/power_ratios.py --full-load $(POWER_FULL_LOAD) --one-lane $(POWER_REPORT_DIR)/one_lane/report.json --idle $(POWER_REPORT_DIR)/idle/report.json

# Feed points of the IR drop analysis against those of the grid stage
bump_sources: $(LAYOUT_DIR)/2_2_grid.odb
	python3 scripts/bump_sources.py signoff/joaquinite.toml $(LAYOUT_DIR)/reports/bump_sources.toml

# Test and reset trees within their limits before the ECO stage
control_trees: $(LAYOUT_DIR)/5_3_eco.odb
	python3 scripts/control_trees.py $(LAYOUT_DIR)/reports

# Layout picture of a stage, reduced for runs/
PICTURE_STAGE ?= 3_3_place
PICTURE_OUT ?= runs/layout_placed.png
.PHONY: picture
picture: $(LAYOUT_DIR)/$(PICTURE_STAGE).def scripts/layout_picture.tcl scripts/shrink_picture.py
	mkdir -p $(CHECK_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$(CHECK_DIR)/$(PICTURE_STAGE).png $(PICTURE) scripts/layout_picture.tcl > $(CHECK_DIR)/picture.log 2>&1 || { tail -20 $(CHECK_DIR)/picture.log; exit 1; }
	python3 scripts/shrink_picture.py $(CHECK_DIR)/$(PICTURE_STAGE).png $(PICTURE_OUT)
