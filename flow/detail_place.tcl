# Detailed placement stage

source flow/common.tcl
open_stage 3_2_scan_stitch

# Repair slew, load and fanout
# A port under case analysis keeps all its loads unless the repair is told
# otherwise, and scan_en reaches every scan flop and clock gate.
estimate_parasitics -placement
repair_limits

# Repair setup before the clock tree
# The period is met here first with ideal clocks and estimated wires, by
# sizing and buffering in LVT cells, so that the tree and the later repairs
# start from a placement that meets it.
repair_timing -setup -setup_margin $setup_margin

# Legalise
detailed_placement
check_placement
estimate_parasitics -placement
file delete $report_dir/trees_place.txt
report_control_trees "Test and reset trees after placement" $report_dir/trees_place.txt

global_connect
save_stage 3_3_place
