# Setup and hold slack by class of path, with one worst path of each class

# make speed_classes runs it from the repository root in a layout session, once
# for each mode and corner, with SPEED_MODE, SPEED_CORNER and SPEED_REPORT set;
# SPEED_DATABASE and SPEED_SPEF name another layout and its wires. Every timed
# endpoint's worst path is put in one class, by its start where that is an
# SRAM, a port or the TAP clock, otherwise by the unit of its end; the port
# classes hold the paths that start or end at a port. For the
# worst setup path of each class the report gives its cells and the delay in
# cells and in wires.
source flow/common.tcl
set mode $::env(SPEED_MODE)
set corner $::env(SPEED_CORNER)
set report $::env(SPEED_REPORT)
set database [expr {[info exists ::env(SPEED_DATABASE)] ? $::env(SPEED_DATABASE) : "$layout_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SPEED_SPEF)] ? $::env(SPEED_SPEF) : "$build_dir/views/${design}_$corner.spef"}]
set_thread_count 8

if {![file exists $spef]} {
  puts "FAIL: no parasitics in $spef"
  exit 1
}
foreach lib [corner_views $corner] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# Read the constraints again on the wires
# The port budgets count from the mean clock arrival, which the SDC takes from
# the arrivals as timed when it is read; the SPEF follows again for the loads.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "Timing $database in mode $mode at the $corner corner with $spef"

# Classes in the order of the table
set class_names {
  "SRAM outputs"
  "issue slot choice"
  "hash bucket read-modify-write"
  "alignment, compare and match"
  "Huffman code and packer"
  "lane input stage and window"
  "context store and dispatcher"
  "merger"
  "ingress inputs"
  "in_ready output"
  "egress outputs"
  "out_credit input"
  "clock-gate enables"
  "BIST and TAP crossings"
  "reset and scan"
  "other"
}

# The class of one path, from its start and end pins or ports
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[regexp {u_(tap|mbist|request_sync)} $start_name] || [regexp {u_(tap|mbist|request_sync)} $end_name]} {
    return "BIST and TAP crossings"
  }
  # Pins are named INSTANCE/PIN; ports have no slash.
  if {[string first / $start_name] >= 0} {
    set inst [get_property [get_property $start instance] full_name]
    set master [[[ord::get_db_block] findInst $inst] getMaster]
    if {[$master isBlock]} {
      return "SRAM outputs"
    }
  } else {
    if {[string match in_* $start_name]} {
      return "ingress inputs"
    }
    if {$start_name eq "out_credit"} {
      return "out_credit input"
    }
    return "reset and scan"
  }
  if {[string first / $end_name] < 0} {
    if {$end_name eq "in_ready"} {
      return "in_ready output"
    }
    if {[string match out_* $end_name]} {
      return "egress outputs"
    }
    return "reset and scan"
  }
  if {[string match */ENA $end_name]} {
    return "clock-gate enables"
  }
  if {[regexp {u_reset_sync} $end_name]} {
    return "reset and scan"
  }
  foreach {pattern class} {
    {u_issue\.} "issue slot choice"
    {u_hash\.} "hash bucket read-modify-write"
    {u_(align|compare|match)\.} "alignment, compare and match"
    {u_(huff|pack|queue)\.} "Huffman code and packer"
    {u_(stage|window)\.} "lane input stage and window"
    {u_(ingress|dispatch|ctx_store)\.} "context store and dispatcher"
    {u_merge\.} "merger"
  } {
    if {[regexp $pattern $end_name]} {
      return $class
    }
  }
  return "other"
}

# Cells and delay in cells and wires along one path
proc path_parts {path_end} {
  set points [get_property $path_end points]
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set names {}
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set name [get_full_name $pin]
      set previous_name [get_full_name $previous_pin]
      set same [expr {[string first / $name] >= 0 && [file dirname $name] eq [file dirname $previous_name]}]
      if {$same} {
        set cell_delay [expr {$cell_delay + $arrival - $previous_arrival}]
        incr cells
        lappend names [get_property [get_property [get_property $pin instance] liberty_cell] name]
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
      }
    }
    set previous [list $pin $arrival]
  }
  set first [lindex $points 0]
  return [list $cells $cell_delay $wire_delay [get_property $first arrival] $names]
}

# Sort every endpoint's worst path into its class
proc sort_paths {kind} {
  global class_names
  set result [dict create]
  foreach class $class_names {
    dict set result $class [list 0 0 1e30 ""]
  }
  set ends [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    set class [path_class [get_property $path_end startpoint] [get_property $path_end endpoint]]
    lassign [dict get $result $class] count failing worst worst_end
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
    dict set result $class [list $count $failing $worst $worst_end]
  }
  return [list [llength $ends] $result]
}

set lines [list "Slack by class of path, mode $mode, corner $corner, period [get_property [get_clocks clk] period] ps" \
  "Each timed endpoint counts once, in the class of its worst path; slack in ps."]
set kinds [expr {$corner eq "fast" ? {min} : {max min}}]
foreach kind $kinds {
  lassign [sort_paths $kind] total result
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  lappend lines "" "$check: $total endpoints" [format "%-31s %7s %7s %9s" class ends failing "worst ps"]
  set details {}
  foreach class $class_names {
    lassign [dict get $result $class] count failing worst worst_end
    if {$count == 0} {
      lappend lines [format "%-31s %7d %7s %9s" $class 0 - -]
      continue
    }
    lappend lines [format "%-31s %7d %7d %9.1f" $class $count $failing $worst]
    if {$kind eq "max"} {
      lassign [path_parts $worst_end] cells cell_delay wire_delay launch names
      set start [get_full_name [get_property $worst_end startpoint]]
      set end [get_full_name [get_property $worst_end endpoint]]
      lappend details "  $class: $start -> $end" \
        [format "    slack %.1f, launch at %.1f, %d cells %.1f ps, wires %.1f ps: %s" $worst $launch $cells $cell_delay $wire_delay [join [lsort -unique $names] " "]]
    }
  }
  if {$details ne ""} {
    lappend lines "" "Worst $check path of each class (launch = arrival at the start's output, clock and clock-to-output included)"
    lappend lines {*}$details
  }
}
foreach line $lines {
  puts $line
}
set out [open $report w]
puts $out [join $lines \n]
close $out
