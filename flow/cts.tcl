# Clock tree stage

source flow/common.tcl
open_stage 3_3_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Convert microns to database units and back
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Find the clock ports and their nets
set clock_net [[$block findBTerm clk] getNet]
set tap_clock_net [[$block findBTerm tck] getNet]
set clock_pin [[lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0] getBox]

# Find the lane clock gates
# They are the clock gates of the source that take clk straight from the port
# and gate a lane's clock.
set lane_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^g_lane\\?\[([0-9]+)\\?\]\.u_icg\.} [$inst getName] -> lane]} {
    dict set lane_gates $lane $inst
  }
}
if {[dict size $lane_gates] != $lane_count} {
  error "Found [dict size $lane_gates] lane clock gates, expected $lane_count"
}

# Find the branch point
# The trunk runs up the channel between the even and odd window macros, which
# lines up over all lanes, and ends level with the middle of the window pair
# nearest the core's centre.
set core [$block getCoreArea]
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set even_edge {}
set odd_edge {}
set branch_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend even_edge [$box xMax]
  } else {
    lappend odd_edge [$box xMin]
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$branch_y eq "" || abs($middle - $core_centre_y) < abs($branch_y - $core_centre_y)} {
    set branch_y $middle
  }
}
if {[llength [lsort -unique $even_edge]] != 1 || [llength [lsort -unique $odd_edge]] != 1} {
  error "The window macros do not line up in two columns"
}
set channel_x [expr {([lindex $even_edge 0] + [lindex $odd_edge 0]) / 2}]
puts [format "Channel line at x = %.2f um, branch point at y = %.2f um" [microns $channel_x] [microns $branch_y]]

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the registers. They join the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clocks $inst [$pin getNet]
  $pin disconnect
}
puts "Took [dict size $macro_clocks] SRAM clock pins off the tree"

# Place a cell in the row nearest a point, centred on it
proc place_near {inst x y} {
  global block
  set master [$inst getMaster]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set left [expr {$x - [$master getWidth] / 2}]
  set left [expr {[$core xMin] + round(double($left - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Build the trunk
# One strong buffer just inside the core above the clk pin drives the trunk
# north along the channel line to the branch point.
set trunk_buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer_cell] clock_trunk_buffer]
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
[$trunk_buffer findITerm A] connect $clock_net
[$trunk_buffer findITerm Y] connect $trunk_net
place_near $trunk_buffer [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] [$core yMin]

# Move the lane gates to the branch point
# Each lane gate is sized up, since it drives the root of its lane's tree.
set offset 0
dict for {lane gate} $lane_gates {
  $gate swapMaster [$db findMaster $lane_gate_cell]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $trunk_net
  place_near $gate $channel_x [expr {$branch_y + $offset}]
  incr offset [[$gate getMaster] getHeight]
}

# Start the shared branch at the branch point
# Registers and gates of the shared units take the clock from a buffer beside
# the lane gates, so that the shared tree starts level with the lane trees.
set shared_buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer_cell] clock_shared_buffer]
set shared_net [odb::dbNet_create $block clock_shared]
$shared_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $trunk_buffer} {
    $iterm disconnect
    $iterm connect $shared_net
  }
}
[$shared_buffer findITerm A] connect $trunk_net
[$shared_buffer findITerm Y] connect $shared_net
place_near $shared_buffer $channel_x [expr {$branch_y - [[$shared_buffer getMaster] getHeight]}]

# Hold the trunk cells in place
detailed_placement
foreach inst [concat [list $trunk_buffer $shared_buffer] [dict values $lane_gates]] {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
  set box [$inst getBBox]
  puts [format "%s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]]]
}

# Route the trunk with twice the spacing
# The kit allows no wire of twice the least width on M4 to M7: the width table
# skips it and the rules bar even multiples. The trunk keeps the least width
# and gets double spacing, which the router keeps.
create_ndr -name clock_trunk -spacing *2
foreach net [list $clock_net $trunk_net] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [$net getName]
}

# Group pins so that each group spans at most a given size
# Pins are taken west to east, and a pin joins the open group while the
# group's half perimeter stays within the span.
proc span_groups {iterms span} {
  set located [lsort -integer -index 1 [lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]]
  set groups {}
  set group {}
  foreach entry $located {
    lassign $entry iterm x y
    if {[llength $group]} {
      set xs [concat [lmap member $group { lindex $member 1 }] $x]
      set ys [concat [lmap member $group { lindex $member 2 }] $y]
      set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$size > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $entry
  }
  lappend groups $group
  return $groups
}

# Copy the inferred clock gates whose registers lie far apart
# Synthesis gives one gate to each enable, and the registers of some enables
# spread over a whole stripe. A copy of the gate beside each group of them
# keeps every gated net short, so that all gates see the same small load.
set copies 0
set copied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $lane_gates]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm GCLK]]
  set groups [span_groups $loads [dbu $gated_net_span]]
  if {[llength $groups] < 2} {
    continue
  }
  incr copied
  set number 0
  foreach group $groups {
    set xs [lmap member $group { lindex $member 1 }]
    set ys [lmap member $group { lindex $member 2 }]
    set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {$number == 0} {
      place_near $inst $centre_x $centre_y
      incr number
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$number"]
    foreach pin {ENA SE CLK} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_copy$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_near $copy $centre_x $centre_y
    incr number
    incr copies
  }
}
puts "Copied $copied inferred clock gates into $copies more, so that none drives registers over $gated_net_span um apart"
detailed_placement

# Collect the nets that get a tree
# Those are the lane gates' outputs, the shared branch and the TAP clock. The
# inferred gates drive their few registers straight, and the tree counts
# their delay as it balances.
set tree_nets [list $shared_net $tap_clock_net]
dict for {lane gate} $lane_gates {
  lappend tree_nets [[$gate findITerm GCLK] getNet]
}

# Build the trees
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list $clock_buffer_cells \
  -root_buf $clock_root_cell \
  -max_skew $clock_skew_target \
  -no_tree_balance \
  {*}$clock_tree_options
report_cts
estimate_parasitics -placement

# Find the timing pin of a database pin
proc timing_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  return [get_pins $name/[[$iterm getMTerm] getName]]
}

# Arrival of the rising clock edge, midway between early and late
proc arrival {iterm} {
  set pin [timing_pin $iterm]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Tell tree buffers, clock gates and registers apart
proc is_repeater {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Find the buffers of a tree and the clock pins of its registers
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [is_repeater $inst]} {
      lappend found $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {[is_repeater $inst]} {
      lappend found {*}[tree_registers [[$inst findITerm Y] getNet]]
    } elseif {[is_gate $inst]} {
      lappend found {*}[tree_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[$iterm isClocked]} {
      lappend found $iterm
    }
  }
  return $found
}

# Mean clock arrival at a tree's registers
proc mean_arrival {net} {
  set times [lmap iterm [tree_registers $net] { arrival $iterm }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Balance the branches at the branch point
# Each lane tree and the shared tree was balanced on its own. Buffers at the
# root of the earlier ones bring their mean arrivals towards the latest. A
# buffer that would take a branch more than branch_overshoot ps past the
# latest is tried in each smaller step of branch_trim_cells, and the size
# that ends nearest the latest within the overshoot is kept. With none, the
# buffer is taken out again, since it would add to the insertion delay.
set branches [list shared $shared_net]
dict for {lane gate} $lane_gates {
  lappend branches lane$lane [[$gate findITerm GCLK] getNet]
}
set means {}
foreach {branch net} $branches {
  dict set means $branch [mean_arrival $net]
}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach {branch net} $branches {
  set added 0
  while {[dict get $means $branch] < $latest} {
    set before [dict get $means $branch]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? [timing_pin $iterm] : [continue]} }]
    set buffer [insert_buffer -buffer_cell $branch_delay_cell -load_pins $loads \
      -location [list [microns $channel_x] [microns $branch_y]] \
      -buffer_name clock_${branch}_delay -net_name clock_${branch}_delayed]
    estimate_parasitics -placement
    dict set means $branch [mean_arrival $net]
    if {[dict get $means $branch] > $latest + $branch_overshoot} {
      set best ""
      set best_miss [expr {$latest - $before}]
      foreach cell $branch_trim_cells {
        $buffer swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set mean [mean_arrival $net]
        if {$mean <= $latest + $branch_overshoot && abs($mean - $latest) < $best_miss} {
          set best $cell
          set best_miss [expr {abs($mean - $latest)}]
        }
      }
      if {$best eq ""} {
        remove_buffers $buffer
        estimate_parasitics -placement
        dict set means $branch $before
        break
      }
      $buffer swapMaster [$db findMaster $best]
      estimate_parasitics -placement
      dict set means $branch [mean_arrival $net]
      puts [format "Branch %s: last delay buffer trimmed to %s" $branch $best]
      incr added
      break
    }
    incr added
  }
  puts [format "Branch %s: mean arrival %.1f ps after %d delay buffers" $branch [dict get $means $branch] $added]
}

# Hang each SRAM clock pin on the register tree
# A buffer beside the pin takes the clock from the buffer of the macro's own
# tree whose arrival, plus the new buffer's delay, comes nearest to a little
# before the tree's registers. For each size in macro_clock_cells two rounds
# are made: the first measures the new buffer's delay, the second picks the
# source again with it. The size and source nearest the target are kept.
dict for {macro root} $macro_clocks {
  if {$root eq $clock_net} {
    set root $shared_net
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
  set target [expr {[mean_arrival $root] - $macro_clock_lead}]
  set candidates {}
  foreach buffer [tree_buffers $root] {
    set drives_macro 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
    if {$drives_macro} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance <= $macro_clock_reach} {
      lappend candidates [list $buffer $distance [arrival [$buffer findITerm Y]]]
    }
  }
  if {![llength $candidates]} {
    error "No buffer of [$root getName] lies within $macro_clock_reach um of [$macro getName]"
  }
  set name [regsub -all {[^A-Za-z0-9_]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $macro_clock_cells 0]] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  place_near $buffer [expr {$pin_x + $side * [dbu [expr {$macro_halo + 1.0}]]}] $pin_y
  set choice ""
  foreach cell $macro_clock_cells {
    $buffer swapMaster [$db findMaster $cell]
    set delay $macro_clock_delay
    foreach round {1 2} {
      set best [lindex [lsort -real -index 0 [lmap entry $candidates {
        list [expr {abs([lindex $entry 2] + $delay - $target)}] {*}$entry
      }]] 0]
      lassign $best miss source distance source_arrival
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$source findITerm Y] getNet]
      estimate_parasitics -placement
      set delay [expr {[arrival [$macro findITerm clk]] - $source_arrival}]
    }
    set miss [expr {abs([arrival [$macro findITerm clk]] - $target)}]
    if {$choice eq "" || $miss < [lindex $choice 0]} {
      set choice [list $miss $cell $source $distance]
    }
  }
  lassign $choice miss cell source distance
  $buffer swapMaster [$db findMaster $cell]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [[$source findITerm Y] getNet]
  estimate_parasitics -placement
  puts [format "%s hangs on %s, %.1f um away, by %s: arrival %.1f ps, registers' mean %.1f ps" \
    [$macro getName] [$source getName] $distance $cell [arrival [$macro findITerm clk]] [expr {$target + $macro_clock_lead}]]
}

# Walk down the clock tree and list its registers in the order met
# At each net the loads are taken nearest first from where the walk stands,
# so that the walk stays local.
proc clock_walk {net x y} {
  upvar walk_x walk_x walk_y walk_y
  set walk_x $x
  set walk_y $y
  set loads [lmap iterm [$net getITerms] { expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]} }]
  set found {}
  while {[llength $loads]} {
    set best 0
    set best_distance -1
    set index 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {abs($lx - $walk_x) + abs($ly - $walk_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set iterm [lindex $loads $best]
    set loads [lreplace $loads $best $best]
    set inst [$iterm getInst]
    lassign [$inst getLocation] walk_x walk_y
    if {[is_repeater $inst]} {
      lappend found {*}[clock_walk [[$inst findITerm Y] getNet] $walk_x $walk_y]
    } elseif {[is_gate $inst]} {
      lappend found {*}[clock_walk [[$inst findITerm GCLK] getNet] $walk_x $walk_y]
    } elseif {[$inst findITerm SI] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

# Follow a net through buffers to the scan input that it feeds
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[is_repeater $inst]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Reorder the scan chains along the clock tree
# The chains were stitched by place before the tree was built, so that many
# steps of a chain join registers on different branches, and each such step
# needs hold buffers. Each chain keeps its registers and its last register,
# and now visits them in the order of the walk down the tree, so that most
# steps join registers behind one gate or one leaf buffer.
set clock_pin_x [$clock_pin xMin]
set walk_order {}
set rank 0
foreach flop [clock_walk $clock_net $clock_pin_x [$core yMin]] {
  dict set walk_order $flop [incr rank]
}
set reordered 0
set chain_file [open $report_dir/scan_chains_tree.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head_net [[scan_successor [$scan_in getNet]] getNet]
  set flops {}
  set scan_input [scan_successor [$scan_in getNet]]
  while {$scan_input ne ""} {
    set flop [$scan_input getInst]
    lappend flops $flop
    set scan_input [scan_successor [[$flop findITerm QN] getNet]]
  }
  set last [lindex $flops end]
  set order [lsort -command {apply {{a b} {
    upvar #0 walk_order walk_order
    expr {[dict get $walk_order $a] - [dict get $walk_order $b]}
  }}} [lrange $flops 0 end-1]]
  lappend order $last

  # Stitch the chain again in the new order
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }
  incr reordered [llength $order]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach flop $order {
    puts $chain_file "  [$flop getName]"
  }
}
close $chain_file

# Take out the buffers and nets that only the old order used
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 && [[lindex [$net getITerms] 0] isOutputSignal]} {
    if {[[[lindex [$net getITerms] 0] getMTerm] getName] eq "QN"} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
}
puts "Stitched $reordered scan flops again in $chain_count chains, in the order of the clock tree"

# Legalise the tree
detailed_placement
check_placement
estimate_parasitics -placement
file delete $report_dir/trees_cts.txt
report_control_trees "Test and reset trees after the clock tree" $report_dir/trees_cts.txt

global_connect
save_stage 4_1_cts
