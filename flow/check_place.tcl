# Floorplan and scan checks on the placed design

source flow/common.tcl

# Open the placed design, or the stage that CHECK_STAGE names
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place"}]
open_stage $stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
puts "Checking $layout_dir/$stage.odb"

# Print one check and count its failure
proc check {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Convert database units to microns
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Utilisation and outline
# Cells, taps and macros over the core, as the sign-off counts it.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilisation_now [expr {$used / ($core_width * $core_height)}]
check [expr {abs($utilisation_now - $utilisation) <= 0.03}] \
  [format "utilisation %.1f%% is within 3 points of %.0f%%" [expr {100 * $utilisation_now}] [expr {100 * $utilisation}]]
check [expr {abs($core_height / $core_width - $aspect_ratio) <= 0.01}] \
  [format "core %.2f x %.2f um has height over width %.3f, target %.2f" $core_width $core_height [expr {$core_height / $core_width}] $aspect_ratio]

# Macro orientation and stripes
# Hash banks, even windows and the context store face east (MY); odd windows
# face west (R0). A lane's macros lie in its own stripe, lane 0 at the north,
# and the lanes' windows line up.
set stripe_height [expr {$core_height / $lane_count}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 4 * $lane_count + 1}] "[llength $macros] macros placed"
set window_columns {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set expected MY
  if {[regexp -nocase {(^|[._])odd([._]|$)} $name]} {
    set expected R0
    dict lappend window_columns odd [$box xMin]
  } elseif {[regexp -nocase {(^|[._])even([._]|$)} $name]} {
    dict lappend window_columns even [$box xMin]
  }
  check [expr {$orient eq $expected && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name is fixed in $orient, expected $expected"
  if {[regexp -nocase {lane[^0-9.]*([0-9]+)} $name -> lane]} {
    set stripe_top [expr {[microns [$core yMax]] - $lane * $stripe_height}]
    set stripe_bottom [expr {$stripe_top - $stripe_height}]
    check [expr {[microns [$box yMin]] >= $stripe_bottom && [microns [$box yMax]] <= $stripe_top}] \
      [format "%s lies in the stripe of lane %d (%.1f to %.1f um)" $name $lane $stripe_bottom $stripe_top]
  }
}
dict for {kind columns} $window_columns {
  check [expr {[llength [lsort -unique $columns]] == 1}] "the $kind windows of all lanes share one column"
}

# Macro keep-outs
# No standard cell may overlap the halo around a macro.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells lie within $macro_halo um of a macro"

# Room for hold buffers
# The strip beside each macro's pin edge stays under the density that
# placement was given there.
set clearance [expr {round($pin_side_clearance * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $clearance}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $clearance}]
  }
  set filled 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set overlap_x [expr {min([$cell xMax], $x2) - max([$cell xMin], $x1)}]
    set overlap_y [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set filled [expr {$filled + double($overlap_x) * $overlap_y}]
    }
  }
  set density [expr {100.0 * $filled / (double($x2 - $x1) * [$box dy])}]
  check [expr {$density <= $pin_side_density}] \
    [format "pin strip of %s is %.0f%% full, at most %d%%" [$macro getName] $density $pin_side_density]
}

# Pin sides
# Ingress pins on the west edge and egress pins on the east edge, both
# centred; all other pins at the centre of the south edge.
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced 0
dict set spans west {}
dict set spans east {}
dict set spans south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr misplaced
    puts "  $name has no pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  if {[$box xMin] <= [$die xMin]} {
    set side west
    dict lappend spans west [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
    dict lappend spans east [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
    dict lappend spans south [expr {([$box xMin] + [$box xMax]) / 2}]
  } else {
    set side north
  }
  set expected south
  if {[string match in_* $name]} {
    set expected west
  } elseif {[string match out_* $name]} {
    set expected east
  }
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 5} {
      puts "  $name is on the $side edge, expected $expected"
    }
  }
}
check [expr {$misplaced == 0}] "$misplaced pins off their edge"
foreach {side centre} [list west $centre_y east $centre_y south $centre_x] {
  set places [dict get $spans $side]
  if {![llength $places]} {
    check 0 "no pins on the $side edge"
    continue
  }
  set low [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  set offset [microns [expr {($low + $high) / 2 - $centre}]]
  check [expr {abs($offset) <= 2.0}] [format "%s pins span %.1f um, centred within %.2f um of the edge's middle" \
    $side [microns [expr {$high - $low}]] $offset]
}

# Scan chains
# Follow each chain from its scan input through the flops' SI and QN pins to
# its scan output; every core flop must be on exactly one chain.
# Tell buffers and inverters from logic
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Pins and ports that a net reaches through buffers and inverters
proc reached {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend found {*}[reached [[$inst findITerm Y] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Find the scan input that a net reaches
proc next_scan_input {net} {
  foreach object [reached $net] {
    if {[string match *dbITerm* $object] && [[$object getMTerm] getName] eq "SI"} {
      return $object
    }
  }
  return ""
}

set on_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set last ""
  set reached_out 0
  set scan_input [next_scan_input [$scan_in getNet]]
  while {$scan_input ne ""} {
    set flop [$scan_input getInst]
    if {[dict exists $on_chain $flop]} {
      puts "  [$flop getName] is reached twice"
      break
    }
    dict set on_chain $flop $chain
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    set scan_input [next_scan_input $net]
    if {$scan_input eq "" && $scan_out in [reached $net]} {
      set reached_out 1
    }
  }
  lappend lengths $length
  check [expr {$length > 0 && $reached_out}] "chain $chain runs from scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
  if {$last ne ""} {
    check [expr {![samples_asynchronous $last]}] "chain $chain does not end on a synchroniser's first stage ([$last getName])"
  }
}
set flops [core_flops $block]
check [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced: lengths $lengths"
check [expr {[dict size $on_chain] == [llength $flops]}] "[dict size $on_chain] of [llength $flops] core flops are on a chain"
set tck_on_chain 0
dict for {flop chain} $on_chain {
  if {[clock_port [[$flop findITerm CLK] getNet]] ne "clk"} {
    incr tck_on_chain
  }
}
check [expr {$tck_on_chain == 0}] "$tck_on_chain flops of other clocks on the chains"

# Scan enable
# Every scan flop and clock gate takes scan_en, through buffers and pairs of
# inverters only.
# Follow a net back to its port, or to nothing if logic or an odd inversion lies between
proc from_port {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      if {$inversions % 2} {
        return ""
      }
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set stray 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[from_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      incr stray
    }
  }
}
check [expr {$stray == 0}] "$stray scan flops or clock gates whose SE is not driven from scan_en"

# Routing layers
# Signals and clocks stay on M1 to M7; M8 and M9 carry only the supply grid.
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
  lassign [split $range -] bottom top
  set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set allowed [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  check [expr {$top_level <= $allowed}] "$kind routing layers $range stay at or below M7"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in {M8 M9}} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal wire shapes on M8 or M9"

# Fail the run on any miss
if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "All checks passed"
