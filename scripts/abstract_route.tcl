# Trial route to the pins of the block's LEF

# make abstract_route runs it from the repository root in a layout session.
# It places the block from its LEF alone in a larger die, joins every signal
# pin to a port of that die and routes the joins, as the chip's router will
# reach the pins. It fails when a pin has no access point, a join stays
# unrouted, or the router leaves a violation.
# Seen to fail: with the pin windows of the obstructions cut to one track
# pitch (636 metal spacing violations at the pins), and with the abstract
# that the layout tool writes by default (2 violations).
source flow/config.tcl
set lef $::env(ROUTE_LEF)
set out_dir $::env(ROUTE_DIR)
file mkdir $out_dir
set_thread_count 4

# Read the technology, the cells and the block
read_lef $tech_lef
foreach cell_lef $cell_lefs {
  read_lef $cell_lef
}
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL: $lef defines no $design"
  exit 1
}

# Write a top that joins every signal pin to a port of its own
# Bus bits become one vector port of the same name and width.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $index + 1) : $index + 1}]
    dict set widths $base $width
    dict set directions $base $direction
  } else {
    dict set widths $name 0
    dict set directions $name $direction
  }
}
set top $out_dir/route_top.v
set stream [open $top w]
puts $stream "module route_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $name] $range$name;"
}
set joins [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
puts $stream "  $design u_block ([join $joins {, }]);"
puts $stream "endmodule"
close $stream
puts "Wrote $top: [dict size $widths] ports"

# Place the block in a die 25 um larger on every side
read_verilog $top
link_design route_top
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 50}] [expr {$height + 50}]] \
  -core_area [list 5 5 [expr {$width + 45}] [expr {$height + 45}]] -site $site
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location {25 25} -orientation R0

# Route every join
set_routing_layers -signal $signal_layers
place_pins -hor_layers $edge_pin_layer -ver_layers $south_pin_layer -min_distance $pin_pitch
global_route
set report $out_dir/route_drc.rpt
if {[catch {detailed_route -output_drc $report} message]} {
  puts "FAIL: detailed routing stopped: $message"
  exit 1
}

# Judge the routes
set block [ord::get_db_block]
set joined 0
set unrouted {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  incr joined
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
set violations 0
if {[file exists $report]} {
  set stream [open $report]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
if {$joined == 0 || [llength $unrouted] > 0 || $violations > 0} {
  puts "FAIL: $joined joins, [llength $unrouted] unrouted (first [lindex $unrouted 0]), $violations violations in $report"
  exit 1
}
puts "PASS: all $joined signal pins of $lef reached, no violation"
