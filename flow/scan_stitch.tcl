# Scan stitch stage

source flow/common.tcl
open_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {round($chain_band * $dbu)}]

# Order one half of a strip in bands, turning at the end of each band
proc serpentine {flops northward} {
  global band
  set keyed {}
  foreach entry $flops {
    lassign $entry x y flop
    set row [expr {$y / $band}]
    if {!$northward} {
      set row [expr {-$row}]
    }
    set key [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Build a port buffer and return its output net
proc port_buffer {name input_net x y} {
  global block db port_buffer
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Collect the scan flops at their places
set flops {}
foreach flop [core_flops $block] {
  set box [$flop getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
puts "Stitching $total scan flops into $chain_count chains"

# Cut the die into strips of equal flop counts, west to east
# Each chain runs north through the west half of its strip and back south
# through the east half, so that both of its ends lie near the south pins.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$middle - 1}]] 1] \
    [serpentine [lrange $strip $middle end] 0]]

  # Move a synchroniser's first stage off the end of the chain
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [samples_asynchronous [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] $end-1 [lindex $order end]]
    incr end -1
  }
  lappend chains $order
}

# Join each chain from its scan input to its scan output
# Each scan port gets a buffer, placed at the core edge beside its pin.
set core_bottom [[$block getCoreArea] yMin]
set chain_file [open $report_dir/scan_chains.txt w]
set chain 0
foreach order $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set pin [[lindex [[lindex [$scan_in getBPins] 0] getBoxes] 0] getBox]
  set previous [port_buffer scan_in_buffer_$chain $in_net [$pin xMin] $core_bottom]

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Free the scan output from the constant that the source drives
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set left [$old_net getITerms]
    if {[llength [$old_net getBTerms]] == 0 && [llength $left] == 1 && [[lindex $left 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $left 0] getInst]
      odb::dbNet_destroy $old_net
    }
  }
  set pin [[lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0] getBox]
  $scan_out connect [port_buffer scan_out_buffer_$chain $previous [$pin xMin] $core_bottom]

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
  puts "Chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
  incr chain
}
close $chain_file

# Check that every scan flop has its scan input
foreach entry $flops {
  set flop [lindex $entry 2]
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    error "[$flop getName] is on no chain"
  }
}

global_connect
save_stage 3_2_scan_stitch
