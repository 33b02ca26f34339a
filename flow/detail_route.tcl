# Detailed routing stage

source flow/common.tcl
set ::clock_tree_built 1
open_stage_scenes 5_1_global_route $timing_modes {slow fast}

# Route on the tracks along the global routes
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Count what the router left
set violations [detailed_route -check_only]
puts "Router violations left: $violations"

global_connect
save_stage 5_2_route
