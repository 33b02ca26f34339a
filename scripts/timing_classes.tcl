# Slack by endpoint class

# make timing_classes runs it from the repository root, once for each mode and
# corner, in a layout session with TIMING_MODE, TIMING_CORNER and TIMING_REPORT
# set. It reads the final database with the corner's SPEF from the views.
# Seen to fail: with TIMING_SPEF naming a missing file, and on a database whose
# lane clock gates were renamed, where the enable class finds no pin.
source flow/common.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report $::env(TIMING_REPORT)
set database [expr {[info exists ::env(TIMING_DATABASE)] ? $::env(TIMING_DATABASE) : "$layout_dir/6_final.odb"}]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "$build_dir/views/${design}_$corner.spef"}]
set_thread_count 8

# Read the corner, the layout and its wires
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

# Sort the endpoints into classes
# Scan inputs (SI, SE) and data inputs of the same flop are apart, because
# shift and capture set their hold margins.
set block [ord::get_db_block]
set classes [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend classes "macro inputs" "$name/[[$iterm getMTerm] getName]"
      }
    }
    continue
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    set class [expr {[regexp {^g_lane\\?\[[0-9]+\\?\]\.u_icg\.u_cell$} $name] ? "lane gate enables" : "other gate enables"}]
    dict lappend classes $class "$name/ENA"
    continue
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      switch $pin {
        D { dict lappend classes "register data" "$name/$pin" }
        SI - SE { dict lappend classes "register scan" "$name/$pin" }
      }
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  dict lappend classes "output ports" [get_full_name $port]
}

# Find the worst setup and hold slack of each class
set lines [list "Slack by endpoint class, mode $mode, corner $corner" \
  [format "%-20s %8s %10s %10s  %s" class pins "setup ps" "hold ps" "worst hold endpoint"]]
set failed 0
foreach class {"register data" "register scan" "macro inputs" "lane gate enables" "other gate enables" "output ports"} {
  if {![dict exists $classes $class]} {
    if {$class eq "lane gate enables"} {
      lappend lines "no pin in class '$class'"
      set failed 1
    }
    continue
  }
  set worst_setup 1e30
  set worst_hold 1e30
  set worst_pin ""
  set timed 0
  foreach name [dict get $classes $class] {
    set objects [expr {$class eq "output ports" ? [get_ports $name] : [get_pins $name]}]
    if {[llength $objects] == 0} {
      continue
    }
    set setup [get_property $objects slack_max]
    set hold [get_property $objects slack_min]
    if {$setup eq "" || $setup == 1e30 || abs($setup) > 1e20} {
      continue
    }
    incr timed
    set worst_setup [expr {min($worst_setup, $setup)}]
    if {$hold ne "" && abs($hold) < 1e20 && $hold < $worst_hold} {
      set worst_hold $hold
      set worst_pin $name
    }
  }
  if {$timed == 0} {
    lappend lines [format "%-20s %8d %10s %10s  %s" $class 0 - - "no timed endpoint"]
    continue
  }
  lappend lines [format "%-20s %8d %10.1f %10.1f  %s" $class $timed $worst_setup $worst_hold $worst_pin]
}
foreach line $lines {
  puts $line
}
set out [open $report w]
puts $out [join $lines \n]
close $out
if {$failed} {
  puts "FAIL: a class has no endpoint"
  exit 1
}
