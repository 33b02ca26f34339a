# Power grid stage

source flow/common.tcl
open_stage 2_1_floorplan

# Bumps
# The bumps are 50 um apart over the block, VDD and VSS alternating in both
# directions. The array is centred on the die. Each bump's pad is taken as
# bump_pad um square, and it joins the M9 straps of its net that run under it.
set bump_pitch 50.0
set bump_pad 16.0

# Straps on M8 and M9
# Pairs of VSS and VDD straps, half a pitch apart, at a pitch that divides the
# bump pitch, so that every bump centre lies midway inside a pair. 2 um is the
# widest that the kit allows on M8; the wide-metal rule wants 1 um between them.
set top_width 2.0
set top_pitch 6.25

# Straps on M5 to M7
# M5 taps the M2 rails every 3.6 um of each net, since the thin rails carry
# most of the drop that is left beside large clock buffers.
set m5_width 0.12
set m5_pitch 3.6
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8

# Place the bump array on the die
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set bump_columns [expr {round($die_width / $bump_pitch)}]
set bump_rows [expr {round($die_height / $bump_pitch)}]
set bump_x [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]
puts [format "Bumps: %d columns by %d rows, the first at %.3f %.3f" $bump_columns $bump_rows $bump_x $bump_y]
set pairs [expr {$bump_pitch / $top_pitch}]
if {abs($pairs - round($pairs)) > 1e-6} {
  error "The M8 and M9 pitch $top_pitch does not divide the bump pitch $bump_pitch"
}

# Put the first VSS strap a quarter pitch below or left of a bump centre
# The offsets count from the core's lower left corner.
set quarter [expr {$top_pitch / 4.0}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set m9_offset [expr {$bump_x - $quarter - $core_x}]
set m9_offset [expr {$m9_offset - $top_pitch * floor($m9_offset / $top_pitch)}]
set m8_offset [expr {$bump_y - $quarter - $core_y}]
set m8_offset [expr {$m8_offset - $top_pitch * floor($m8_offset / $top_pitch)}]
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows, then M5 to M9 straps in alternate
# directions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.48 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $m9_offset -starts_with GROUND

# Vias between the layers
# The kit's rules want wider cut pitches above M6 than the default arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins run east to west on M4 over their whole width; the
# core's M5 straps cross them, and this grid adds the vias.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the macros' supply pins and the grid
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has an unconnected supply pin [[$iterm getMTerm] getName]"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# Collect the straps of one net on one layer
proc net_straps {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Tell whether a point lies on one of the boxes
proc on_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$left <= $x && $x <= $right && $bottom <= $y && $y <= $top} {
      return 1
    }
  }
  return 0
}

# List the feed points of each bump for the IR drop analysis
# A bump feeds its net where that net's M8 and M9 straps cross under its pad.
# Each point must lie on a strap of the bump's own net on both layers.
set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set m8_straps [net_straps $net_name M8]
  set m9_straps [net_straps $net_name M9]
  set side [expr {$net_name eq "VDD" ? 1 : -1}]
  set offsets {}
  set reach [expr {int(ceil($bump_pad / $top_pitch))}]
  for {set step -$reach} {$step <= $reach} {incr step} {
    set offset [expr {$side * $quarter + $step * $top_pitch}]
    if {abs($offset) <= $bump_pad / 2.0} {
      lappend offsets $offset
    }
  }
  for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
      if {(($row + $column) % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      foreach dx $offsets {
        foreach dy $offsets {
          set x [expr {round(($bump_x + $column * $bump_pitch + $dx) * $dbu)}]
          set y [expr {round(($bump_y + $row * $bump_pitch + $dy) * $dbu)}]
          if {![on_boxes $x $y $m8_straps] || ![on_boxes $x $y $m9_straps]} {
            error [format "The %s bump at column %d, row %d has no strap crossing at %.3f %.3f" \
              $net_name $column $row [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
          }
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
      }
    }
  }
}

# Write the feed points in the form of the sign-off configuration
set out [open $report_dir/bump_sources.toml w]
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \["
  foreach point [dict get $sources $net_name] {
    puts $out "  $point,"
  }
  puts $out "\]"
}
close $out
puts "Bump feed points: [llength [dict get $sources VDD]] on VDD and [llength [dict get $sources VSS]] on VSS, in $report_dir/bump_sources.toml"

save_stage 2_2_grid
