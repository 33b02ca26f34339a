# ECO stage on the routed block

source flow/common.tcl
set ::clock_tree_built 1
open_stage_scenes 5_2_route $timing_modes {slow fast}
set block [ord::get_db_block]
set report $report_dir/eco.txt
file delete $report

# Count the ends that miss setup or come within the floor of hold, and the
# slew and load limits broken
proc misses {} {
  global eco_hold_floor
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$eco_hold_floor - 0.001}]]]
  case_analysis lift
  set limits 0
  foreach scene [get_scenes] {
    foreach kind {max_slew max_capacitance} {
      with_output_to_variable text [list report_check_types -scenes [get_name $scene] -$kind -violators]
      incr limits [regexp -all {VIOLATED} $text]
    }
  }
  case_analysis set
  return [list $setup $hold $limits]
}

# Time the routed block on extracted wires
# The test and reset trees were repaired by the stages before, so none of
# their pins may break a limit here.
extract_for_timing 5_3_eco
report_scenes "Routed and extracted" $report
file delete $report_dir/trees_route.txt $report_dir/trees_eco.txt
set tree_misses [report_control_trees "Test and reset trees after detailed routing" $report_dir/trees_route.txt]
puts "Test and reset tree pins that break a limit after detailed routing: $tree_misses"
lassign [misses] setup hold limits
puts "Ends missing setup: $setup, hold or its floor of $eco_hold_floor ps: $hold; slew and load limits broken: $limits"

# Repair in rounds until nothing is left
# Each round edits the netlist, places only what changed, routes again the
# nets whose pins changed or moved, and extracts again.
for {set round 1} {$round <= $eco_rounds && $setup + $hold + $limits > 0} {incr round} {

  # Remember each cell's master and place
  set before {}
  foreach inst [$block getInsts] {
    dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Edit the netlist
  global_route -start_incremental
  if {$limits} {
    repair_limits
  }
  if {$setup} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    set_dont_use $hold_cells
  }

  # Place the new and resized cells around the others
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED" &&
        [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Take off the wires of every net whose pins changed or moved
  set changed {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed $net 1
      }
    }
  }
  foreach net [dict keys $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Round $round: [dict size $changed] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

  # Time it again
  extract_for_timing 5_3_eco
  report_scenes "After ECO round $round" $report
  lassign [misses] setup hold limits
  puts "Ends missing setup: $setup, hold or its floor of $eco_hold_floor ps: $hold; slew and load limits broken: $limits"
}
report_control_trees "Test and reset trees after the ECO" $report_dir/trees_eco.txt
report_design_area

global_connect
save_stage 5_3_eco
