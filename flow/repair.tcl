# Timing repair after the clock tree

source flow/common.tcl

# Time the clocks through the tree in every mode, at the slow and fast corners
# With the tree built, the port delays of each SDC count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
open_stage_scenes 4_1_cts $timing_modes {slow fast}
set report $report_dir/repair.txt
file delete $report
estimate_parasitics -placement
reread_constraints
estimate_parasitics -placement
report_scenes "After the clock tree" $report

# Repair slew, load and fanout of the new nets
repair_limits

# Repair setup with LVT cells
repair_timing -setup -setup_margin $setup_margin
report_scenes "After setup repair with LVT cells" $report

# Repair what is left with SLVT cells
# The share of SLVT cells is held to the plan's limit by allowing them only
# once LVT has done what it can.
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $slvt_cells
  report_scenes "After setup repair with SLVT cells" $report
}

# Repair hold at both corners
# The margin covers the difference between estimated and extracted wires.
# The macros' 50 ps of hold at their inputs are met by buffers in the strip
# that placement left free beside their pins. The kit's hold buffers, barred
# elsewhere for their fractional size, give the scan paths their delay with
# the fewest cells.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
report_scenes "After hold repair" $report

# Legalise
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "After legalisation" $report
file delete $report_dir/trees_repair.txt
report_control_trees "Test and reset trees after repair" $report_dir/trees_repair.txt
report_design_area

global_connect
save_stage 4_2_repair
