# Detailed placement stage

source flow/common.tcl
open_stage 3_2_scan_stitch

# Repair slew, load and fanout
# A port under case analysis keeps all its loads unless the repair is told
# otherwise, and scan_en reaches every scan flop and clock gate.
estimate_parasitics -placement
repair_design -case_ports

# Legalise
detailed_placement
check_placement

global_connect
save_stage 3_3_place
