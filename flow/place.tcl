# Global placement stage

source flow/common.tcl
open_stage 2_3_scan_swap
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffer the ports
# Inputs under case analysis are left out by the port buffering, so the test
# inputs get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Keep room for hold buffers at the macro pins
# Every macro pin is on the edge that faces the logic. A partial blockage over
# a strip there keeps the placer from filling it; the blockages go again once
# the cells are placed, so that later buffers may use the room.
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set clearance [expr {round($pin_side_clearance * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $clearance}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $clearance}]
  }
  set strip [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $strip setMaxDensity $pin_side_density
  lappend strips $strip
}

# Place the cells for timing
global_placement -timing_driven -density $place_density
foreach strip $strips {
  odb::dbBlockage_destroy $strip
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

global_connect
save_stage 3_1_global_place
