# Filler stage

source flow/common.tcl
open_stage 5_3_eco

# Fill every gap in the rows
# Plain fillers carry only the supply rails, so they cannot break the
# spacing to the routed wires.
filler_placement $fill_cells
check_placement

global_connect
save_stage 6_final
