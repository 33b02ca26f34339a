# Clock insertion delay and skew

# make clock_report runs it from the repository root, once a corner, in a
# layout session with CLOCK_DATABASE, CLOCK_CORNER and CLOCK_REPORT set.
# Seen to fail: on build/layout/3_3_place.odb, whose clocks have no tree yet.
source flow/config.tcl

# Read the inputs
set database $::env(CLOCK_DATABASE)
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set latency_limit 350.0
set skew_limit 80.0

# Read the cells of the corner, then the macros
set libraries [dict get [list \
  slow [concat $lvt_slow_libs $slvt_slow_libs] \
  fast [concat $lvt_fast_libs $slvt_fast_libs] \
  typical [concat $lvt_typical_libs $slvt_typical_libs]] $corner]
foreach lib [concat $libraries $macro_libs] {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Time the clocks through the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Take the wires' parasitics
# Routed nets are extracted, unless a SPEF is given; a placed design has its
# wires estimated, which the report says. The extraction reaches the timer
# through a SPEF file.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set source "parasitics from $spef"
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set source "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set source "parasitics estimated from the placement"
}
puts "Clock tree of $database at the $corner corner, $source"

# Find the clock pins of the registers and the SRAMs
# Clock gates are not sinks: the registers behind them are.
set sinks {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set drives_clock 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend sinks $pin
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}

# Read each sink's arrival of the rising clock edge
# The arrival is taken midway between the early and late times, so that the
# derates of the constraints cancel out.
set head "(clk ^) r "
set arrivals {}
set unclocked 0
foreach pin $sinks {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    incr unclocked
    continue
  }
  if {![sta::is_clock $pin] || [sta::is_ideal_clock $pin]} {
    incr unclocked
    continue
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}

# Sum up by group
# Groups are the lanes, the shared units and the SRAMs.
proc group_of {name} {
  if {[regexp {u_macro/clk$} $name]} {
    return sram
  }
  if {[regexp {^g_lane\[([0-9]+)\]} $name -> lane]} {
    return lane$lane
  }
  return shared
}
set groups {}
foreach entry $arrivals {
  dict lappend groups [group_of [lindex $entry 1]] [lindex $entry 0]
}
set lines {}
lappend lines [format "%-8s %7s %9s %9s %9s" group sinks "min ps" "mean ps" "max ps"]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  lappend lines [format "%-8s %7d %9.1f %9.1f %9.1f" $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Sum up over all sinks
set sorted [lsort -real -index 0 $arrivals]
set count [llength $sorted]
if {$count == 0} {
  set values {0}
} else {
  set values [lmap entry $sorted { lindex $entry 0 }]
}
set earliest [lindex $values 0]
set latest [lindex $values end]
set mean [expr {[tcl::mathop::+ {*}$values] / max(1, $count)}]
set skew [expr {$latest - $earliest}]
lappend lines [format "%-8s %7d %9.1f %9.1f %9.1f" all $count $earliest $mean $latest]
lappend lines "earliest: [lindex $sorted 0 1]"
lappend lines "latest: [lindex $sorted end 1]"
lappend lines [format "insertion delay mean %.1f ps, max %.1f ps; skew %.1f ps; %d sinks without a propagated clock" \
  $mean $latest $skew $unclocked]

# Judge against the targets
# Every register and SRAM clock pin must be reached by the propagated clock.
set sram_sinks [expr {[dict exists $groups sram] ? [llength [dict get $groups sram]] : 0}]
if {$sram_sinks != $macros} {
  lappend lines "$sram_sinks of $macros SRAM clock pins are reached by the clock"
}
set passed [expr {$count > 0 && $unclocked == 0 && $sram_sinks == $macros && $latest <= $latency_limit && $skew <= $skew_limit}]
lappend lines [format "%s clock tree at %s: max insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $latest $latency_limit $skew $skew_limit]
foreach line $lines {
  puts $line
}
if {$report ne ""} {
  set out [open $report w]
  puts $out "Clock tree of $database at the $corner corner, $source"
  puts $out [join $lines \n]
  close $out
}
if {!$passed} {
  exit 1
}
