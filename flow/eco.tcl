# ECO stage on the routed block

source flow/common.tcl
set ::clock_tree_built 1
open_stage_scenes 5_2_route $timing_modes {slow fast}
set block [ord::get_db_block]
set report $report_dir/eco.txt
file delete $report

# Lift or set again the case analysis of every mode
# Every mode holds scan_en and test_mode by case analysis, so timing gives the
# nets behind them no slew, and a limit check or repair_design passes over the
# scan enable and test mode trees, which the sign-off judges in every mode.
# Limits are therefore counted and repaired with the case analysis lifted; the
# mode's own SDC lines set it again.
proc case_analysis {action} {
  global timing_modes
  foreach mode $timing_modes {
    set_mode $mode
    set sdc [open constraints/$mode.sdc]
    foreach line [split [read $sdc] "\n"] {
      set line [string trim $line]
      if {![string match set_case_analysis* $line]} {
        continue
      }
      if {$action eq "lift"} {
        regsub {^set_case_analysis\s+\S+\s+} $line {unset_case_analysis } line
      }
      eval $line
    }
    close $sdc
  }
}

# Count the ends that miss setup or hold, and the slew and load limits broken
proc misses {} {
  set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
  set hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]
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
extract_for_timing 5_3_eco
report_scenes "Routed and extracted" $report
lassign [misses] setup hold limits
puts "Ends missing setup: $setup, hold: $hold; slew and load limits broken: $limits"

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
    case_analysis lift
    repair_design -case_ports
    case_analysis set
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
  puts "Ends missing setup: $setup, hold: $hold; slew and load limits broken: $limits"
}
report_design_area

global_connect
save_stage 5_3_eco
