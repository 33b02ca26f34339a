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

# Keep the egress registers at the east pins
# At the 769 ps period the egress has 287 ps inside the block (455 ps outside
# and 27 ps of uncertainty), and out_credit the same into its first registers.
# The registers that drive the out_* ports, the register that out_credit
# enters through its reset gate and the port buffers of the egress go into a
# fence along the east edge of the core, over the egress pins, which no other
# cell enters.
proc port_driver_flop {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [list $driver]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
proc port_buffers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc first_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend flops $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[first_flops [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $flops]
}
set egress_cells {}
set egress_low 1e12
set egress_high -1e12
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match out_* $name]} {
    continue
  }
  set box [$bterm getBBox]
  set egress_low [expr {min($egress_low, [$box yMin])}]
  set egress_high [expr {max($egress_high, [$box yMax])}]
  set net [$bterm getNet]
  if {$name eq "out_credit"} {
    foreach inst [port_buffers $net] {
      set flops [first_flops [[$inst findITerm Y] getNet] 1]
      if {[llength $flops] != 1} {
        error "out_credit reaches [llength $flops] registers within one gate, where one is expected"
      }
      lappend egress_cells $inst {*}$flops
    }
  } else {
    set flop [port_driver_flop $net]
    if {[llength $flop] == 0} {
      error "No register drives $name"
    }
    lappend egress_cells {*}$flop {*}[port_buffers $net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend egress_cells $inst
      }
    }
  }
}
set egress_cells [lsort -unique $egress_cells]
set core [$block getCoreArea]
set fence_x2 [$core xMax]
set fence_x1 [expr {$fence_x2 - round($egress_fence_width * $dbu)}]
set fence_y1 [expr {$egress_low - round($egress_fence_overhang * $dbu)}]
set fence_y2 [expr {$egress_high + round($egress_fence_overhang * $dbu)}]
set fence [odb::dbRegion_create $block egress_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence $fence_x1 $fence_y1 $fence_x2 $fence_y2
set fence_area 0.0
foreach inst $egress_cells {
  $fence addInst $inst
  set master [$inst getMaster]
  set fence_area [expr {$fence_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set flops [llength [lsearch -all -regexp [lmap inst $egress_cells { [$inst getMaster] getName }] {^(DFF|SDF)}]]
puts [format "Egress fence %.2f x %.2f um at the east pins: %d cells, %d of them registers, %.1f um2 (%.0f%% of the fence)" \
  [expr {($fence_x2 - $fence_x1) / double($dbu)}] [expr {($fence_y2 - $fence_y1) / double($dbu)}] \
  [llength $egress_cells] $flops $fence_area [expr {100.0 * $fence_area * $dbu * $dbu / ($fence_x2 - $fence_x1) / ($fence_y2 - $fence_y1)}]]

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
