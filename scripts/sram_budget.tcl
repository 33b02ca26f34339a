# SRAM timing budget

# make sram_budget runs it from the repository root, once for each corner, in
# a layout session with SRAM_CORNER (slow or fast) and SRAM_REPORT set. It
# reads the final database with the corner's cells and SPEF and times the
# functional and memory BIST modes, each in a scene of its own. For each macro
# it reports the read paths from the clock pin through the data outputs, the
# paths into the input pins, and the macro arcs that the timer used on the
# worst of them; from these it writes what a compiled view of each macro type
# may have for the layout to close. SRAM_MASTERS names the macro types,
# SRAM_SPEF and SRAM_DATABASE other inputs.
# Seen to fail: with SRAM_MASTERS naming fakeram_256x65, which has no instance,
# and with SRAM_SPEF naming a missing file.
source flow/common.tcl
set corner $::env(SRAM_CORNER)
set report $::env(SRAM_REPORT)
set masters [expr {[info exists ::env(SRAM_MASTERS)] ? $::env(SRAM_MASTERS) : "fakeram7_256x256 fakeram_256x64"}]
set database [expr {[info exists ::env(SRAM_DATABASE)] ? $::env(SRAM_DATABASE) : "$layout_dir/6_final.odb"}]
set spef [expr {[info exists ::env(SRAM_SPEF)] ? $::env(SRAM_SPEF) : "$build_dir/views/${design}_$corner.spef"}]
set modes {func mbist}
set_thread_count 4

# Stop with a FAIL line
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Check that a value is a finite number
proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no number for $what (got '$value')"
  }
  return $value
}

# Read the macro derates from the constraints
# The budget gives each view's own table value both with and without them.
set derates [dict create]
foreach mode $modes {
  set text [read [set file [open constraints/$mode.sdc]]]
  close $file
  foreach side {early late} {
    if {![regexp "set_timing_derate -$side (\[0-9.\]+) -cell_delay \\\[get_lib_cells \\*/fakeram\\*\\\]" $text -> value]} {
      fail "no $side cell derate on the macros in constraints/$mode.sdc"
    }
    if {[dict exists $derates $side] && [dict get $derates $side] != $value} {
      fail "the $side macro derate differs between modes"
    }
    dict set derates $side $value
  }
}

# Read the corner, the layout and its wires
foreach input [list $database $spef] {
  if {![file exists $input]} {
    fail "no file $input"
  }
}
set views [corner_views $corner]
foreach lib $views {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $views
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
read_spef $spef
puts "Timing $database at the $corner corner with $spef, modes $modes"

# Find the macros and their input pin groups
# A pin group is a bus or a single pin; the clock pin is not one.
set block [ord::get_db_block]
set instances [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  dict lappend instances $master_name [string map {\\ ""} [$inst getName]]
  if {![dict exists $groups $master_name]} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        regsub {\[[0-9]+\]$} [$mterm getName] {} base
        if {$base ne "clk" && $base ni $names} {
          lappend names $base
        }
      }
    }
    dict set groups $master_name [lsort $names]
  }
}
foreach master_name $masters {
  if {![dict exists $instances $master_name]} {
    fail "no instance of $master_name in $database"
  }
}
foreach master_name [dict keys $instances] {
  if {$master_name ni $masters} {
    fail "macros of $master_name are not among SRAM_MASTERS ($masters)"
  }
  set names [dict get $groups $master_name]
  foreach expected {addr_in ce_in we_in wd_in} {
    if {$expected ni $names} {
      fail "$master_name has no input pins $expected"
    }
  }
}

# Find the worst path end of a search, with the figures the budget needs
# The result is a dict: slack, margin (the check value at the pin), clock (the
# capture clock's arrival at its pin), first (the arrival at the first data
# pin), end (the endpoint) and scene.
proc worst_end {kind what args} {
  global modes corner mode_worst
  set worst {}
  foreach mode $modes {
    set scene ${mode}_$corner
    foreach path_end [find_timing_paths {*}$args -scenes $scene -group_path_count 1] {
      set slack [number [get_property $path_end slack] "slack of $what in $scene"]
      if {![dict exists $mode_worst $mode $kind] || $slack < [dict get $mode_worst $mode $kind]} {
        dict set mode_worst $mode $kind $slack
      }
      if {[dict size $worst] && $slack >= [dict get $worst slack]} {
        continue
      }
      set first [get_property [lindex [get_property $path_end points] 0] arrival]
      set worst [dict create slack $slack scene $scene \
        margin [expr {[$path_end margin] * 1e12}] \
        clock [expr {[$path_end target_clk_delay] * 1e12}] \
        first [number $first "first arrival of $what in $scene"] \
        end [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {![dict size $worst]} {
    fail "no timed path for $what"
  }
  return $worst
}

# Time each macro
# The clock arrivals at the macro clock pin come from the paths into its inputs:
# the setup check takes the early arrival, the hold check the late one. The
# read paths launch with the late arrival for setup and the early one for
# hold, so their first arrival less that gives the clock-to-output arc used.
set results [dict create]
set mode_worst [dict create]
foreach master_name $masters {
  foreach name [dict get $instances $master_name] {
    set clock_pin [get_pins $name/clk]
    if {[llength $clock_pin] != 1} {
      fail "no clock pin on $name"
    }
    set read_setup [worst_end read_setup "read setup from $name" -from $clock_pin -path_delay max]
    set read_hold [worst_end read_hold "read hold from $name" -from $clock_pin -path_delay min]
    set inputs [dict create]
    foreach group [dict get $groups $master_name] {
      set pins [get_pins $name/$group*]
      if {[llength $pins] == 0} {
        fail "no pins $name/$group"
      }
      dict set inputs $group setup [worst_end input_setup "setup at $name/$group" -to $pins -path_delay max]
      dict set inputs $group hold [worst_end input_hold "hold at $name/$group" -to $pins -path_delay min]
    }
    set input_setup {}
    set input_hold {}
    foreach group [dict keys $inputs] {
      foreach check {setup hold} {
        set end [dict get $inputs $group $check]
        set current [expr {$check eq "setup" ? $input_setup : $input_hold}]
        if {![dict size $current] || [dict get $end slack] < [dict get $current slack]} {
          set input_$check $end
        }
      }
    }
    set early_clock [number [dict get $input_setup clock] "early clock arrival at $name"]
    set late_clock [number [dict get $input_hold clock] "late clock arrival at $name"]
    dict set results $name [dict create master $master_name \
      read_setup [dict get $read_setup slack] read_hold [dict get $read_hold slack] \
      access_late [expr {[dict get $read_setup first] - $late_clock}] \
      access_early [expr {[dict get $read_hold first] - $early_clock}] \
      read_setup_end [dict get $read_setup end] read_hold_end [dict get $read_hold end] \
      input_setup [dict get $input_setup slack] input_hold [dict get $input_hold slack] \
      setup_used [number [dict get $input_setup margin] "setup check at $name"] \
      hold_used [number [dict get $input_hold margin] "hold check at $name"] \
      input_setup_end [dict get $input_setup end] input_hold_end [dict get $input_hold end] \
      early_clock $early_clock late_clock $late_clock inputs $inputs]
  }
}

# Report each macro
set lines [list "SRAM paths at the $corner corner, modes $modes, from $database and $spef" \
  "Slack in ps, worst over the modes; clock is the early and late arrival at the clock pin." \
  [format "%-44s %9s %9s %9s %9s %15s" instance "read su" "read ho" "input su" "input ho" "clock ps"]]
dict for {name result} $results {
  dict with result {
    lappend lines [format "%-44s %9.1f %9.1f %9.1f %9.1f %7.1f/%7.1f" $name \
      $read_setup $read_hold $input_setup $input_hold $early_clock $late_clock]
  }
}

# Report the worst slack of each mode
lappend lines "" [format "%-44s %9s %9s %9s %9s" "mode (all macros)" "read su" "read ho" "input su" "input ho"]
foreach mode $modes {
  lappend lines [format "%-44s %9.1f %9.1f %9.1f %9.1f" $mode {*}[lmap kind {read_setup read_hold input_setup input_hold} {dict get $mode_worst $mode $kind}]]
}

# Report each macro type
# A type's figures come from its worst instance; the arcs are those the timer
# used on that instance's worst path.
set late [dict get $derates late]
set early [dict get $derates early]
set budget_lines [list "" "Budget at the $corner corner (ps; timer values carry the macro derates $early early, $late late)" \
  [format "%-18s %-7s %9s %9s %9s %9s %9s %9s %9s %9s %11s" type corner "access" "max acc" "max view" \
    "c-to-o" "min c-o" "min view" "max su" "max ho" "clock pin"]]
foreach master_name $masters {
  set names [dict get $instances $master_name]
  set worst [dict create]
  foreach key {read_setup read_hold input_setup input_hold} {
    set pick [lindex $names 0]
    foreach name $names {
      if {[dict get $results $name $key] < [dict get $results $pick $key]} {
        set pick $name
      }
    }
    dict set worst $key $pick
  }
  set read_setup_name [dict get $worst read_setup]
  set read_hold_name [dict get $worst read_hold]
  set input_setup_name [dict get $worst input_setup]
  set input_hold_name [dict get $worst input_hold]
  set access_late [dict get $results $read_setup_name access_late]
  set access_early [dict get $results $read_hold_name access_early]
  set read_setup [dict get $results $read_setup_name read_setup]
  set read_hold [dict get $results $read_hold_name read_hold]
  set setup_used [dict get $results $input_setup_name setup_used]
  set hold_used [dict get $results $input_hold_name hold_used]
  set input_setup [dict get $results $input_setup_name input_setup]
  set input_hold [dict get $results $input_hold_name input_hold]
  set clocks {}
  foreach name $names {
    lappend clocks [dict get $results $name early_clock] [dict get $results $name late_clock]
  }
  set clock_low [tcl::mathfunc::min {*}$clocks]
  set clock_high [tcl::mathfunc::max {*}$clocks]

  # Worst slack by pin group over the instances
  lappend lines "" "$master_name, [llength $names] instances, pin groups [dict get $groups $master_name] (no mask pins)"
  foreach group [dict get $groups $master_name] {
    set setup_end {}
    set hold_end {}
    foreach name $names {
      foreach check {setup hold} {
        set end [dict get $results $name inputs $group $check]
        set current [expr {$check eq "setup" ? $setup_end : $hold_end}]
        if {![dict size $current] || [dict get $end slack] < [dict get $current slack]} {
          set ${check}_end $end
        }
      }
    }
    lappend lines [format "  %-8s setup %7.1f ps at %s (check %.1f ps), hold %7.1f ps at %s (check %.1f ps)" $group \
      [dict get $setup_end slack] [dict get $setup_end end] [dict get $setup_end margin] \
      [dict get $hold_end slack] [dict get $hold_end end] [dict get $hold_end margin]]
  }
  lappend lines [format "  read setup %7.1f ps, %s to %s; clock to output used %.1f ps (view %.1f ps before the derate)" \
    $read_setup $read_setup_name [dict get $results $read_setup_name read_setup_end] $access_late [expr {$access_late / $late}]]
  lappend lines [format "  read hold  %7.1f ps, %s to %s; clock to output used %.1f ps (view %.1f ps before the derate)" \
    $read_hold $read_hold_name [dict get $results $read_hold_name read_hold_end] $access_early [expr {$access_early / $early}]]
  lappend lines [format "  clock pin arrival %.1f to %.1f ps" $clock_low $clock_high]

  # Derive the budget
  # A view's access time may grow by the read setup slack and its shortest
  # clock to output shrink by the read hold slack; its setup and hold checks
  # may grow by the input slacks. The view columns divide by the derate, for a
  # sign-off that keeps it on the new view.
  set max_access [expr {$access_late + $read_setup}]
  set min_output [expr {$access_early - $read_hold}]
  lappend budget_lines [format "%-18s %-7s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %11s" $master_name $corner \
    $access_late $max_access [expr {$max_access / $late}] $access_early $min_output [expr {$min_output / $early}] \
    [expr {$setup_used + $input_setup}] [expr {$hold_used + $input_hold}] [format "%.1f-%.1f" $clock_low $clock_high]]
  lappend budget_lines [format "%-18s %-7s setup used %.1f + slack %.1f; hold used %.1f + slack %.1f" "" "" \
    $setup_used $input_setup $hold_used $input_hold]
}
lappend budget_lines "access: clock to output used on the worst read setup path; max acc: what the timer may use;" \
  "max view: the view's own value if the sign-off keeps the late derate; c-to-o, min c-o and min view: the same" \
  "for the shortest clock to output on the worst read hold path; max su and max ho: setup and hold checks at the inputs."
foreach line [concat $lines $budget_lines] {
  puts $line
}
set out [open $report w]
puts $out [join [concat $lines $budget_lines] \n]
close $out
puts "Wrote $report"
