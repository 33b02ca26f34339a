# Hand-off views of the final layout

# VIEW names what this session writes: "abstract" for the LEF, the netlist and
# the SDC of each mode, or a corner (slow, typical, fast) for its SPEF and
# Liberty. Each corner has a session of its own, so that no view takes
# another corner's delays.
source flow/common.tcl
set view $::env(VIEW)
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count 8
set ::clock_tree_built 1

# Remove boxes from a rectangle
# The rectangle is cut into vertical slabs at the boxes' x edges; each slab
# keeps the y intervals that no box covers, and equal neighbours are joined.
proc subtract_boxes {rect boxes} {
  lassign $rect x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set result {}
  set open {}
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges [expr {$index + 1}]]
    set covered {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend covered [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set free {}
    set bottom $y0
    foreach interval [lsort -integer -index 0 $covered] {
      lassign $interval low high
      if {$low > $bottom} {
        lappend free [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend free [list $bottom $y1]
    }
    set still_open {}
    foreach interval $free {
      set start $left
      foreach slab $open {
        if {[lrange $slab 1 2] eq $interval} {
          set start [lindex $slab 0]
        }
      }
      lappend still_open [list $start {*}$interval]
    }
    foreach slab $open {
      set kept 0
      foreach interval $free {
        if {[lrange $slab 1 2] eq $interval} {
          set kept 1
        }
      }
      if {!$kept} {
        lappend result [list [lindex $slab 0] [lindex $slab 1] $left [lindex $slab 2]]
      }
    }
    set open $still_open
  }
  foreach slab $open {
    lappend result [list [lindex $slab 0] [lindex $slab 1] $x1 [lindex $slab 2]]
  }
  return $result
}

# Write the block's LEF abstract
# Signal pins keep their shapes. VDD and VSS are pins on their M8 and M9
# straps, where the chip's bump connection lands; nothing else is on those
# layers. M1 to M7 are obstructed over the whole outline, except for a window
# of two track pitches around each pin, so that a router can land a via on
# the pin with its enclosure. One pitch was too little for that in a trial
# route. The windows hold no other net's metal: the pins are 0.384 um apart,
# and no cell lies within 2 um of the edge.
proc write_block_lef {file} {
  global design
  set window_pitches 2
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set scale [expr {double([$tech getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set obstructed {M1 M2 M3 M4 M5 M6 M7}
  set grid_layers {M8 M9}
  set out [open $file w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS [expr {int($scale)}] ;\nEND UNITS\n"
  puts $out "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
  puts $out [format "  SIZE %.3f BY %.3f ;" [expr {([$die xMax] - [$die xMin]) / $scale}] [expr {([$die yMax] - [$die yMin]) / $scale}]]

  # Signal pins, and their windows in the obstructions
  set windows {}
  set signal_pins 0
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string map {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    set use [expr {[$bterm getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    puts $out "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
    foreach bpin [$bterm getBPins] {
      puts $out "    PORT"
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set clearance [expr {$window_pitches * [$layer getPitch]}]
        puts $out "      LAYER [$layer getName] ;"
        puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
        dict lappend windows [$layer getName] [list \
          [expr {max([$die xMin], [$box xMin] - $clearance)}] [expr {max([$die yMin], [$box yMin] - $clearance)}] \
          [expr {min([$die xMax], [$box xMax] + $clearance)}] [expr {min([$die yMax], [$box yMax] + $clearance)}]]
      }
      puts $out "    END"
    }
    puts $out "  END [$bterm getName]"
    incr signal_pins
  }

  # Supply pins on the top straps
  set straps 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] in $grid_layers} {
          dict lappend shapes [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    if {[dict size $shapes] == 0} {
      error "[$net getName] has no strap on $grid_layers"
    }
    puts $out "  PIN [$net getName]\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT"
    foreach layer $grid_layers {
      if {![dict exists $shapes $layer]} {
        error "[$net getName] has no strap on $layer"
      }
      puts $out "      LAYER $layer ;"
      foreach rect [lsort -unique [dict get $shapes $layer]] {
        puts $out [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / $scale}}]]
        incr straps
      }
    }
    puts $out "    END\n  END [$net getName]"
  }

  # Obstructions over M1 to M7
  puts $out "  OBS"
  set boxes 0
  foreach layer $obstructed {
    set cut [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
    puts $out "    LAYER $layer ;"
    foreach rect [subtract_boxes $outline $cut] {
      puts $out [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / $scale}}]]
      incr boxes
    }
  }
  puts $out "  END\nEND $design\n\nEND LIBRARY"
  close $out
  puts "Wrote $file: $signal_pins signal pins, $straps supply straps on $grid_layers, $boxes obstruction boxes on $obstructed"
}

# Write the abstract, the netlist and the constraints
if {$view eq "abstract"} {
  read_views
  read_db $layout_dir/6_final.odb
  foreach mode $timing_modes {
    set_mode $mode
    read_sdc -mode $mode constraints/$mode.sdc
  }
  write_block_lef $view_dir/$design.lef
  write_verilog -remove_cells $physical_cells $view_dir/$design.v
  foreach mode $timing_modes {
    write_sdc -mode $mode $view_dir/${design}_$mode.sdc
  }
  puts "Wrote the LEF, netlist and SDC files in $view_dir"
  exit
}

# Read the cells of the corner and the final layout
foreach lib [corner_views $view] {
  read_liberty $lib
}
read_db $layout_dir/6_final.odb
source $platform/setRC.tcl

# Drop the driving cells from the functional constraints
# A driving cell at the clock port would count into every arc of the model,
# while the block that instantiates this one drives the port itself.
set model_sdc $view_dir/${design}_model.sdc
set in [open constraints/func.sdc]
set out [open $model_sdc w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $model_sdc
file delete $model_sdc

# Extract the wires and write the corner's parasitics
# The kit has one set of extraction rules, so the three corners' SPEF files
# hold the same wires.
set spef $view_dir/${design}_$view.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Write the timing model of the corner
write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
puts "Wrote $spef and $view_dir/${design}_$view.lib"
