# Timing abstract against the flat block

# make abstract_timing runs this script twice for each corner and mode, from
# the repository root, each time in a layout session of its own.
# ABSTRACT_CORNER names the corner (slow, typical, fast) and ABSTRACT_MODE the
# mode (func, mbist). ABSTRACT_PART=flat times the final layout with that
# corner's cells and parasitics and that mode's constraints, and writes each
# functional port's slacks and the times that its budget puts outside the
# block. ABSTRACT_PART=model instances the block's Liberty of that corner and
# its LEF in a top netlist with a register at each functional port, built from
# the kit's LVT cells of the corner, times it with the mode's clocks, and
# writes the slacks at the block's pins. scripts/abstract_timing.py compares
# them.
#
# The Liberty views are written from the functional constraints only. The
# memory BIST constraints give the functional ports the same clocks, budgets,
# case values and derates, so the same view is compared with the flat block in
# that mode too. Scan shift is not compared. Its constraints time scan_in and
# scan_out at a 4 ns budget against a 10 ns clock and hold scan_en at 1, while
# the views have no check at scan_in, so shift is timed from the netlist, the
# SPEF and the shift SDC.
#
# The outside registers take their clock straight from the clock ports, and
# the script sets each launch register's clock-to-output delay and each
# capture register's setup and hold values so that the outside of every path
# ends exactly where the flat timing puts it: the port's budget in the mode's
# constraints, counted from the clock arrival at the same reference register.
# The BUFx4 before each block input, like the driving cell of the flat
# constraints, adds only the delay that its load causes, because an unloaded
# copy of it, driven from the same pin, takes the rest off the launch
# register's delay.
#
# Seen to fail: make abstract_timing with the fast Liberty given as the slow
# one (ABSTRACT_LIBERTY=build/views/joaquinite_fast.lib) printed FAIL for all
# twelve rows, with differences from 12.3 ps (out_credit setup) to 244.2 ps
# (egress setup) against margins of 5.4 to 6.7 ps, and exited 2. The check of
# the outside times below failed, by 398.9 ps, while the cell derates still
# applied to the launch registers' set delays. With the corners and modes of
# this script, make abstract_timing ABSTRACT_CORNERS=slow
# ABSTRACT_LIBERTY_slow=build/views/joaquinite_fast.lib printed FAIL for all
# 24 rows (func and mbist), with differences of 12.25 to 244.20 ps against
# margins of 5.37 to 6.69 ps, and exited 2.
#
# Seen to fail at FF: make abstract_timing ABSTRACT_CORNERS=fast
# ABSTRACT_LIBERTY_fast=build/views/joaquinite_slow.lib printed FAIL for all
# 24 rows, with differences from -12.20 ps (out_credit setup) to -244.52 ps
# (egress setup) against margins of 5.72 to 7.15 ps, and exited 2. With the
# typical Liberty given as the fast one, 11 of the 12 func rows failed, by
# 20.60 to 88.84 ps; out_credit setup differed by only -2.70 ps and passed.
source flow/common.tcl
set part $::env(ABSTRACT_PART)
set corner [expr {[info exists ::env(ABSTRACT_CORNER)] ? $::env(ABSTRACT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(ABSTRACT_MODE)] ? $::env(ABSTRACT_MODE) : "func"}]
if {$corner ni {slow typical fast}} {
  error "ABSTRACT_CORNER must be slow, typical or fast, not $corner"
}
if {$mode ni {func mbist}} {
  error "ABSTRACT_MODE must be func or mbist, not $mode: the Liberty views hold no other mode"
}
set mode_sdc constraints/$mode.sdc
set out_dir [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "$build_dir/abstract_timing"}]
set view_dir $build_dir/views
set database [expr {[info exists ::env(ABSTRACT_DATABASE)] ? $::env(ABSTRACT_DATABASE) : "$layout_dir/6_final.odb"}]
set spef [expr {[info exists ::env(ABSTRACT_SPEF)] ? $::env(ABSTRACT_SPEF) : "$view_dir/${design}_$corner.spef"}]
set liberty [expr {[info exists ::env(ABSTRACT_LIBERTY)] ? $::env(ABSTRACT_LIBERTY) : "$view_dir/${design}_$corner.lib"}]
set lef [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$view_dir/$design.lef"}]
set flat_file $out_dir/flat.txt
set model_file $out_dir/model.txt
file mkdir $out_dir
set_thread_count 4

# Name the functional port groups, with their clocks
set port_groups {
  ingress clk {in_valid in_data[*] in_bytes[*] in_flow[*] in_type[*] in_last}
  in_ready clk {in_ready}
  egress clk {out_valid out_data[*] out_bytes[*] out_flow[*] out_type[*] out_last}
  out_credit clk {out_credit}
  tap_in tck {tms tdi}
  tap_out tck {tdo tdo_oe}
}
set edges {max_rise max_fall min_rise min_fall}

# Read a number that the timer gives for a pin or port
proc timing_value {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "No $property at [get_full_name $object]: '$value'"
  }
  return $value
}

# Read the driving cell and the load of a mode's constraints
proc port_conditions {sdc} {
  set text [read [set in [open $sdc]]]
  close $in
  if {![regexp {set_driving_cell -lib_cell (\S+) -pin (\S+)} $text -> cell pin]} {
    error "$sdc names no driving cell"
  }
  if {![regexp {set_load (\S+) \[all_outputs\]} $text -> load]} {
    error "$sdc sets no output load"
  }
  return [list $cell $pin $load]
}

# Time the flat block
# The cells, the layout and the parasitics of the corner are read as
# flow/views.tcl reads them, with the mode's constraints and their driving
# cells kept.
if {$part eq "flat"} {
  foreach file [list $database $spef] {
    if {![file exists $file]} {
      error "Missing $file"
    }
  }
  puts "Flat: reading $database at the $corner corner in $mode mode"
  foreach lib [corner_views $corner] {
    read_liberty $lib
  }
  read_db $database
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  puts "Flat: reading $spef"
  read_spef $spef

  # Write each port's slacks and outside times
  # An input's arrival is where its budget ends, before the driving cell; an
  # output's required time is where its budget begins.
  set out [open $flat_file w]
  set count 0
  foreach {group clock patterns} $port_groups {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      puts $out "$name group $group"
      puts $out "$name direction $direction"
      puts $out "$name clock $clock"
      foreach slack {slack_max slack_min} {
        puts $out "$name $slack [timing_value $port $slack]"
      }
      set kind [expr {$direction eq "input" ? "arrival" : "required"}]
      foreach edge $edges {
        puts $out "$name ${kind}_$edge [timing_value $port ${kind}_$edge]"
      }
      incr count
    }
  }
  close $out
  puts "Flat: wrote the slacks and outside times of $count ports to $flat_file"
  exit
}

if {$part ne "model"} {
  error "ABSTRACT_PART must be flat or model, not $part"
}

# Read the outside times of the flat timing
foreach file [list $flat_file $liberty $lef] {
  if {![file exists $file]} {
    error "Missing $file"
  }
}
set flat {}
set in [open $flat_file]
foreach line [split [read $in] \n] {
  if {[llength $line] == 3} {
    dict set flat [lindex $line 0] [lindex $line 1] [lindex $line 2]
  } elseif {$line ne ""} {
    error "Unparsed line in $flat_file: $line"
  }
}
close $in
lassign [port_conditions $mode_sdc] driver_cell driver_pin output_load
set flop_cell DFFHQNx1_ASAP7_75t_L

# Read the kit's LVT cells of the corner and the block's views
puts "Model: reading $liberty and $lef at the $corner corner in $mode mode"
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef
foreach lib [set lvt_${corner}_libs] {
  read_liberty $lib
}
read_liberty $liberty

# List the block's signal pins, grouped into buses
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$lef has no $design"
}
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}

# Name a net or instance after a pin
proc net_name {prefix pin} {
  return ${prefix}_[string map {[ _ ] {}} $pin]
}

# Write the top netlist
# Each functional input has a launch register, its driver and an unloaded
# copy of the driver, and each functional output has a capture register. The
# launch registers' data comes from an untimed port. The clock ports drive the
# block through a driver and its unloaded copy too, and the other ports join
# the block directly.
set top ${design}_abstract_top
set netlist $out_dir/$top.v
set ports {}
set wires {}
set lines {}
set connections {}
foreach clock {clk tck} {
  lappend wires [net_name pin $clock] [net_name open $clock]
  lappend lines "  $driver_cell [net_name clock_driver $clock] (.A($clock), .${driver_pin}([net_name pin $clock]));"
  lappend lines "  $driver_cell [net_name clock_unloaded $clock] (.A($clock), .${driver_pin}([net_name open $clock]));"
}
set launch_count 0
set capture_count 0
foreach {base indices} $buses {
  set bits {}
  if {[llength $indices]} {
    foreach index [lsort -integer -decreasing $indices] {
      lappend bits "$base\[$index\]"
    }
  } else {
    set bits [list $base]
  }
  set nets {}
  foreach bit $bits {
    if {[dict exists $flat $bit]} {
      set net [net_name pin $bit]
      set clock [dict get $flat $bit clock]
      if {[dict get $directions $bit] eq "input"} {
        lappend wires $net [net_name launched $bit] [net_name open $bit]
        lappend lines "  $flop_cell [net_name launch $bit] (.CLK($clock), .D(launch_data), .QN([net_name launched $bit]));"
        lappend lines "  $driver_cell [net_name driver $bit] (.A([net_name launched $bit]), .${driver_pin}($net));"
        lappend lines "  $driver_cell [net_name unloaded $bit] (.A([net_name launched $bit]), .${driver_pin}([net_name open $bit]));"
        incr launch_count
      } else {
        lappend wires $net [net_name captured $bit]
        lappend lines "  $flop_cell [net_name capture $bit] (.CLK($clock), .D($net), .QN([net_name captured $bit]));"
        incr capture_count
      }
    } elseif {$bit in {clk tck}} {
      set net [net_name pin $bit]
    } else {
      # Join the other ports at the top
      set net $bit
      if {$base ni $ports} {
        lappend ports $base
      }
    }
    lappend nets $net
  }
  if {[llength $nets] > 1} {
    lappend connections "    .$base\({[join $nets {, }]})"
  } else {
    lappend connections "    .$base\([lindex $nets 0])"
  }
}
set out [open $netlist w]
puts $out "module $top (clk, tck, launch_data, [join $ports {, }]);"
puts $out "  input clk;"
puts $out "  input tck;"
puts $out "  input launch_data;"
foreach base $ports {
  set indices [dict get $buses $base]
  if {[llength $indices]} {
    set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    set bit "$base\[[lindex $indices 0]\]"
  } else {
    set range ""
    set bit $base
  }
  puts $out "  [dict get $directions $bit] $range$base;"
}
foreach wire $wires {
  puts $out "  wire $wire;"
}
puts $out [join $lines \n]
puts $out "  $design block (\n[join $connections ",\n"]);"
puts $out "endmodule"
close $out
puts "Model: wrote $netlist with $launch_count launch and $capture_count capture registers"
read_verilog $netlist
link_design $top

# Take the period setting, the clocks, their uncertainty, the case analysis and the derates
# The model's checks hold the block's derates, while its delays are nominal
# and take those of the top. The cell derates apply to the block and the input
# drivers. The launch registers and clock drivers take none, because their
# delays are set below, and neither do the clock drivers' unloaded copies,
# which measure the share to take off. The other lines of the mode's
# constraints name ports and cells that the top lacks.
set clock_sdc $out_dir/clocks.sdc
set in [open $mode_sdc]
set out [open $clock_sdc w]
foreach line [split [read $in] \n] {
  if {[regexp {^((create_clock|set_clock_uncertainty|set_case_analysis) |source constraints/core_clock\.tcl$)} $line]
      || [regexp {^set_timing_derate -(early|late) \S+ -net_delay$} $line]} {
    puts $out $line
  } elseif {[regexp {^set_timing_derate -(early|late) \S+ -cell_delay$} $line]} {
    puts $out "$line \[get_cells {block driver_* unloaded_*}\]"
  }
}
close $in
close $out
read_sdc $clock_sdc
set_propagated_clock [all_clocks]

# Find one pin of the top
proc top_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "No single pin $name"
  }
  return [lindex $pins 0]
}

# Set the timing arc or check of each edge of an outside cell
# Values are per edge name such as max_rise; -min or -max and -rise or -fall
# follow from the name.
proc assign_edges {command from to values} {
  foreach {edge value} $values {
    lassign [split $edge _] side transition
    {*}$command -$side -$transition -from $from -to $to $value
  }
}

# Load the outputs and give the input drivers no input slew
# A driving cell's input has no slew either. The outside load counts the
# capture register's pin, and the timer adds that of the block's pin.
foreach {name fields} $flat {
  if {[dict get $fields direction] eq "input"} {
    set_assigned_transition 0 [top_pin [net_name launch $name]/QN]
  } else {
    set block_pin [get_property [get_lib_pins $design/$name] capacitance]
    set_load -subtract_pin_load [expr {$output_load + $block_pin}] [get_nets [net_name pin $name]]
    set capture [net_name capture $name]
    set_assigned_check -setup -from [top_pin $capture/CLK] -to [top_pin $capture/D] 0
    set_assigned_check -hold -from [top_pin $capture/CLK] -to [top_pin $capture/D] 0
  }
}

# Count only the load's share of each clock driver's delay
set clock_delays {}
foreach clock {clk tck} {
  set driver [net_name clock_driver $clock]
  set values {}
  foreach edge $edges {
    lappend values $edge [expr {[timing_value [top_pin $driver/Y] arrival_$edge] \
      - [timing_value [top_pin [net_name clock_unloaded $clock]/Y] arrival_$edge]}]
  }
  assign_edges {set_assigned_delay -cell} [top_pin $driver/A] [top_pin $driver/Y] $values
  dict set clock_delays $clock $values
  puts "Model: $clock driver delays set to [join [lmap {edge value} $values {format "%s %.2f" $edge $value}] {, }] ps"
}

# Place each launch and capture at its port's outside time
# A launch register's output switches so that the unloaded copy of its driver
# does so at the input's flat arrival. A capture register's setup and hold
# values make its data required at the output's flat required times.
foreach {name fields} $flat {
  set values {}
  if {[dict get $fields direction] eq "input"} {
    set launch [net_name launch $name]
    set unloaded [top_pin [net_name unloaded $name]/Y]
    foreach edge $edges {
      set driver_delay [expr {[timing_value $unloaded arrival_$edge] - [timing_value [top_pin $launch/QN] arrival_$edge]}]
      set clock_arrival [timing_value [top_pin $launch/CLK] arrival_[lindex [split $edge _] 0]_rise]
      lappend values $edge [expr {[dict get $fields arrival_$edge] - $driver_delay - $clock_arrival}]
    }
    assign_edges {set_assigned_delay -cell} [top_pin $launch/CLK] [top_pin $launch/QN] $values
  } else {
    set capture [net_name capture $name]
    set data [top_pin $capture/D]
    set setup {}
    set hold {}
    foreach edge {rise fall} {
      lappend setup max_$edge [expr {[timing_value $data required_max_$edge] - [dict get $fields required_max_$edge]}]
      lappend hold min_$edge [expr {[dict get $fields required_min_$edge] - [timing_value $data required_min_$edge]}]
    }
    assign_edges {set_assigned_check -setup} [top_pin $capture/CLK] $data $setup
    assign_edges {set_assigned_check -hold} [top_pin $capture/CLK] $data $hold
  }
}

# Check that the outside times are met exactly
set worst 0.0
foreach {name fields} $flat {
  foreach edge $edges {
    if {[dict get $fields direction] eq "input"} {
      set kind arrival
      set pin [top_pin [net_name unloaded $name]/Y]
    } else {
      set kind required
      set pin [top_pin [net_name capture $name]/D]
    }
    set gap [expr {abs([timing_value $pin ${kind}_$edge] - [dict get $fields ${kind}_$edge])}]
    set worst [expr {max($worst, $gap)}]
  }
}
dict for {clock values} $clock_delays {
  foreach {edge value} $values {
    set driver [net_name clock_driver $clock]
    set delay [expr {[timing_value [top_pin $driver/Y] arrival_$edge] - [timing_value [top_pin $driver/A] arrival_$edge]}]
    set gap [expr {abs($delay - $value)}]
    set worst [expr {max($worst, $gap)}]
  }
}
if {$worst > 0.01} {
  error "The outside times miss the flat ones by up to $worst ps"
}
puts [format "Model: outside times placed within %.4f ps of the flat ones" $worst]

# Write the slacks at the block's pins
set out [open $model_file w]
foreach {name fields} $flat {
  set pin [top_pin block/$name]
  foreach slack {slack_max slack_min} {
    puts $out "$name $slack [timing_value $pin $slack]"
  }
}
close $out
puts "Model: wrote the slacks of [dict size $flat] ports to $model_file"
