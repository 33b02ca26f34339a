# Procedures shared by the layout stages

source flow/config.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set layout_dir $build_dir/layout
set report_dir $layout_dir/reports
file mkdir $layout_dir $report_dir

# Read the slow-corner views
proc read_views {} {
  global lvt_slow_libs slvt_slow_libs macro_libs
  foreach lib [concat $lvt_slow_libs $slvt_slow_libs $macro_libs] {
    read_liberty $lib
  }
}

# Read the constraints of one mode
proc read_mode {mode} {
  global platform dont_use_cells layout_dont_use_cells slvt_cells
  read_sdc constraints/$mode.sdc
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_dont_use $layout_dont_use_cells

  # SLVT is held back for timing repair after the clock tree.
  set_dont_use $slvt_cells
}

# Open the database of an earlier stage
proc open_stage {name {mode func}} {
  global layout_dir signal_layers clock_layers
  set_thread_count 8
  read_views
  read_db $layout_dir/$name.odb
  read_mode $mode
  set ::loaded_modes [list $mode]
  set ::mode_scenes 0
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Cells and macros of one corner
proc corner_views {corner} {
  global lvt_slow_libs slvt_slow_libs lvt_fast_libs slvt_fast_libs lvt_typical_libs slvt_typical_libs macro_libs
  switch $corner {
    slow { return [concat $lvt_slow_libs $slvt_slow_libs $macro_libs] }
    fast { return [concat $lvt_fast_libs $slvt_fast_libs $macro_libs] }
    typical { return [concat $lvt_typical_libs $slvt_typical_libs $macro_libs] }
  }
  error "Unknown corner $corner"
}

# Open the database of an earlier stage for timing in several modes and corners
# Each mode is timed at each corner in a scene named MODE_CORNER. The slow
# cells are read first, since the first library sets the units.
proc open_stage_scenes {name modes corners} {
  global layout_dir signal_layers clock_layers platform dont_use_cells layout_dont_use_cells slvt_cells
  set_thread_count 8
  set views {}
  foreach corner $corners {
    dict set views $corner [corner_views $corner]
  }
  set loaded {}
  foreach corner $corners {
    foreach lib [dict get $views $corner] {
      if {$lib ni $loaded} {
        read_liberty $lib
        lappend loaded $lib
      }
    }
  }
  read_db $layout_dir/$name.odb

  # Each mode gets its scenes before its constraints, because the port
  # delays of an SDC read the clock arrivals of the mode's scenes.
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $views $corner]
    }
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set ::loaded_modes $modes
  set ::mode_scenes 1
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
  set_dont_use $layout_dont_use_cells
  set_dont_use $slvt_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Lift or set again the case analysis of every loaded mode
# Every mode holds scan_en and test_mode by case analysis, so timing gives the
# nets behind them no slew, and a limit check or repair_design passes over the
# scan enable and test mode trees, which sign-off judges in every mode. Limits
# are therefore repaired and counted with the case analysis lifted; the mode's
# own SDC lines set it again.
proc case_analysis {action} {
  foreach mode $::loaded_modes {
    if {$::mode_scenes} {
      set_mode $mode
    }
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

# Repair slew, load and fanout, the test and reset trees included
proc repair_limits {} {
  case_analysis lift
  repair_design -case_ports
  case_analysis set
}

# Collect the nets of a tree of buffers and inverters below a net
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[buffer_tree $output]
    }
  }
  return $nets
}

# Find the test and reset trees
# The test and reset ports each drive a tree of buffers. test_mode selects
# the core resets (rst and rst_early of the reset synchroniser), so the
# outputs of the logic that test_mode reaches are the roots of the core reset
# trees.
proc control_trees {} {
  set block [ord::get_db_block]
  set trees {}
  foreach port {scan_en test_mode rst_n trst_n} {
    dict set trees $port [buffer_tree [[$block findBTerm $port] getNet]]
  }
  set roots {}
  foreach net [dict get $trees test_mode] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots [$output getNet]
        }
      }
    }
  }
  set core_reset {}
  foreach root [lsort -unique $roots] {
    lappend core_reset {*}[buffer_tree $root]
  }
  dict set trees core_reset $core_reset
  return $trees
}

# Report the worst slew, load and fanout of the test and reset trees
# Limits are read with the case analysis lifted. A tree's misses are the pins
# of its nets in the timer's list of slew and load violators. The lines also
# go to a report file when one is named.
proc report_control_trees {title {file ""}} {
  case_analysis lift
  set violators {}
  set scenes [expr {$::mode_scenes ? [lmap scene [get_scenes] { get_name $scene }] : [list ""]}]
  foreach scene $scenes {
    foreach kind {max_slew max_capacitance max_fanout} {
      set command [list report_check_types -$kind -violators]
      if {$scene ne ""} {
        lappend command -scenes $scene
      }
      with_output_to_variable text $command
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
          dict lappend violators $pin $kind
        }
      }
    }
  }
  set lines [list $title [format "%-12s %6s %6s %10s %8s %8s" tree nets pins "slew ps" fanout misses]]
  set total 0
  dict for {tree nets} [control_trees] {
    set worst 0.0
    set pins 0
    set fanout 0
    set misses 0
    foreach net [lsort -unique $nets] {
      set loads 0
      foreach iterm [$net getITerms] {
        set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          continue
        }
        incr pins
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
        if {[dict exists $violators $name]} {
          incr misses
        }
      }
      if {$loads > $fanout} {
        set fanout $loads
      }
    }
    incr total $misses
    lappend lines [format "%-12s %6d %6d %10.1f %8d %8d" $tree [llength [lsort -unique $nets]] $pins $worst $fanout $misses]
  }
  case_analysis set
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set out [open $file a]
    puts $out [join $lines \n]
    puts $out ""
    close $out
  }
  return $total
}

# Print the worst setup slack, its total and the worst hold slack of each scene
# The lines also go to a report file when one is named.
proc report_scenes {title {file ""}} {
  set lines [list $title [format "%-14s %10s %12s %10s" scene "setup ps" "setup TNS" "hold ps"]]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    lappend lines [format "%-14s %10.1f %12.1f %10.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set out [open $file a]
    puts $out [join $lines \n]
    puts $out ""
    close $out
  }
}

# Read the constraints of every loaded mode again
# The port budgets count from the mean clock arrival at the registers, which
# each SDC takes from the arrivals as timed when it is read. Read before the
# stage's wires, it missed that mean by 13 ps on the routed block, so each
# stage reads its SDCs again once its wires are in. The SDCs also set the
# output loads, so the caller times the wires again after this.
proc reread_constraints {} {
  foreach mode $::loaded_modes {
    if {$::mode_scenes} {
      set_mode $mode
      read_sdc -mode $mode constraints/$mode.sdc
    } else {
      read_sdc constraints/$mode.sdc
    }
  }
}

# Extract the routed wires and time with them
# The extraction reaches the timer through a SPEF file, which is kept beside
# the stage's database. The constraints are read again on the extracted wires.
proc extract_for_timing {name} {
  global platform layout_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $layout_dir/$name.spef
  read_spef $layout_dir/$name.spef
  reread_constraints
  read_spef $layout_dir/$name.spef
}

# Count the SLVT share of the logic cells
# Macros, taps and fill carry no logic and are left out, as in make vt_mix.
# The line goes to the stage's log and to reports/vt_share.txt, so that the
# share is seen at every stage.
proc report_vt_share {name} {
  global report_dir slvt_cells
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match $slvt_cells [$master getName]]} {
      incr slvt
    }
  }
  set line [format "%-18s %7d logic cells, %6d SLVT (%.2f%%)" $name $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  puts "SLVT share: $line"
  set out [open $report_dir/vt_share.txt a]
  puts $out $line
  close $out
}

# Save the database and a DEF for sign-off and pictures
proc save_stage {name} {
  global layout_dir
  report_vt_share $name
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  puts "Saved $layout_dir/$name.odb and $layout_dir/$name.def"
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops of the core clock domain, which all become scan flops
proc core_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQN|SDFH)x[0-9]_ASAP7_75t_} $master]} {
      continue
    }
    if {[clock_port [[$inst findITerm CLK] getNet]] eq "clk"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Scan twin of a flop master, of the same size and threshold voltage
proc scan_twin {master_name} {
  regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} twin
  return $twin
}

# Tell whether a flop samples a port or another clock domain
# Such a flop is the first stage of a synchroniser, and a chain must not end on
# it: the scan output would then load a stage that must feed the next flop alone.
proc samples_asynchronous {flop} {
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [expr {[clock_port [[$driver findITerm CLK] getNet]] ne "clk"}]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
