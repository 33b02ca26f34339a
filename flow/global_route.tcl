# Global routing stage

source flow/common.tcl
set ::clock_tree_built 1
open_stage_scenes 4_2_repair $timing_modes {slow fast}
set report $report_dir/global_route.txt
file delete $report

# Route on M2 to M7 with some room kept on every layer for detailed routing
# M8 and M9 carry only the supply grid.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing
report_scenes "After global routing" $report

# Repair on the routed wires
# Setup and hold are repaired again on the wires that the router chose; the
# cells that move are then routed again.
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $slvt_cells
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "After repair on the global routes" $report
file delete $report_dir/trees_global_route.txt
report_control_trees "Test and reset trees after global routing" $report_dir/trees_global_route.txt
report_design_area

global_connect
save_stage 5_1_global_route
