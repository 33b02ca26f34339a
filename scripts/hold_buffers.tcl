# Hold buffers by endpoint class

# make hold_buffers runs it from the repository root in a layout session. It
# reads the final database alone, follows each chain of hold buffers that the
# repair put in (instances named hold*) to the pins that the chain serves, and
# counts the buffers and their area by the class of those pins. A chain whose
# pins fall into more than one class is counted as mixed.
# Seen to fail: with HOLD_PREFIX set to a prefix that no instance has, where it
# finds no hold buffer.
source flow/common.tcl
set database [expr {[info exists ::env(HOLD_DATABASE)] ? $::env(HOLD_DATABASE) : "$layout_dir/6_final.odb"}]
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set report $::env(HOLD_REPORT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell a hold buffer by its name
proc is_hold {inst} {
  global prefix
  return [string match ${prefix}* [$inst getName]]
}

# Name the class of a pin that a chain ends on
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "macro inputs"
  }
  set cell [$master getName]
  if {[string match ICG* $cell]} {
    return "gate enables"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return [expr {$pin in {SI SE} ? "register scan" : "register data"}]
  }
  return "logic inputs"
}

# Follow a net through hold buffers to the pins and ports it serves
proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend ends {*}[chain_ends [$output getNet]]
        }
      }
    } else {
      lappend ends [pin_class $iterm]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend ends "output ports"
  }
  return $ends
}

# Find the first buffer of each chain
# A chain starts at a hold buffer whose input net has a driver that is not one.
set heads {}
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set head 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_hold [$driver getInst]]} {
          set head 0
        }
      }
    }
  }
  if {$head} {
    lappend heads $inst
  }
}
if {$total == 0} {
  puts "FAIL: no instance named ${prefix}* in $database"
  exit 1
}

# Count each chain's buffers under its class
proc chain_buffers {inst} {
  set found [list $inst]
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
          lappend found {*}[chain_buffers [$iterm getInst]]
        }
      }
    }
  }
  return $found
}
set counts [dict create]
set areas [dict create]
set counted 0
foreach head $heads {
  set ends {}
  foreach output [$head getITerms] {
    if {[$output isOutputSignal]} {
      set ends [lsort -unique [chain_ends [$output getNet]]]
    }
  }
  set class [expr {[llength $ends] == 1 ? [lindex $ends 0] : "mixed"}]
  foreach buffer [lsort -unique [chain_buffers $head]] {
    set master [$buffer getMaster]
    dict incr counts $class
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
    incr counted
  }
}
if {$counted != $total} {
  puts "FAIL: $counted of $total hold buffers lie on a chain"
  exit 1
}

# Write the table
set lines [list "Hold buffers in $database by the class of the pins they serve" \
  [format "%-16s %8s %10s" class buffers "area um2"]]
set sum 0.0
foreach class [lsort [dict keys $counts]] {
  lappend lines [format "%-16s %8d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
  set sum [expr {$sum + [dict get $areas $class]}]
}
lappend lines [format "%-16s %8d %10.1f" total $total $sum]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
