# Floorplan stage

source flow/common.tcl

# Read the kit, the macros and the synthesised netlist
set_thread_count 8
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_mode func
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the netlist
# Flops count at the size of their scan twins, which replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "Netlist: %.0f um2 of cells with scan flops, %.0f um2 of macros" $cell_area $macro_area]

# Size the core for the target utilisation at 1.3:1
set row_height 0.27
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($aspect_ratio * $core_width / $row_height) * $row_height}]
if {[llength $core_size] == 2} {
  puts [format "Core from the netlist: %.3f x %.3f um; kept: %.3f x %.3f um" \
    $core_width $core_height {*}$core_size]
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core: %.3f x %.3f um, die: %.3f x %.3f um, utilisation %.2f%%" $core_width $core_height \
  $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the outline, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the macros by their masters and hierarchical names
# The lane index is the first index after a name part that holds "lane".
# Within a lane the window macros are told apart by even and odd, the hash
# banks by a and b, and otherwise by the order of their names.
set windows {}
set banks {}
set context_store {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp -nocase {lane[^0-9.]*([0-9]+)} $name -> lane]} {
    if {$master eq "fakeram_256x64" && $context_store eq ""} {
      set context_store $inst
      continue
    }
    error "Macro $name belongs to no lane"
  }
  if {$master eq "fakeram7_256x256"} {
    dict lappend windows $lane $inst
  } else {
    dict lappend banks $lane $inst
  }
}
if {$context_store eq "" || [dict size $windows] != $lane_count || [dict size $banks] != $lane_count} {
  error "Expected $lane_count lanes of four macros and a context store"
}

# Tell the two macros of a pair apart
proc order_pair {insts first second} {
  set names [lmap inst $insts { $inst getName }]
  if {[llength $insts] != 2} {
    error "Expected two macros, found $names"
  }
  foreach inst $insts {
    if {[regexp -nocase "(^|\[._\])${first}(\[._\]|\$)" [$inst getName]]} {
      return [list $inst [lindex [lsearch -all -inline -not -exact $insts $inst] 0]]
    }
    if {[regexp -nocase "(^|\[._\])${second}(\[._\]|\$)" [$inst getName]]} {
      return [list [lindex [lsearch -all -inline -not -exact $insts $inst] 0] $inst]
    }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $insts]
}

# Snap a macro corner to the sites, and to both the rows and the M4 tracks
# 2.16 um is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so
# that the macros' M4 pins line up with the tracks.
set macro_step 2.16
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Place one macro on the grid and fix it
proc place {inst x y orient} {
  global core_margin site_width macro_step
  set x [expr {$core_margin + [snap [expr {$x - $core_margin}] $site_width]}]
  set y [expr {$core_margin + [snap [expr {$y - $core_margin}] $macro_step]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "Macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# Place the lane stripes
# West to east: the context store's column, the hash banks, the issue and hash
# logic, the even window, the channel and the odd window. The hash banks and
# the even window face east and the odd window faces west, so that the window
# pins of a lane meet in its channel.
set window_master [[lindex [dict get $windows 0] 0] getMaster]
set bank_master [$context_store getMaster]
set window_width [expr {double([$window_master getWidth]) / $dbu}]
set window_height [expr {double([$window_master getHeight]) / $dbu}]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set stripe_height [expr {$core_height / $lane_count}]
if {$stripe_height < $window_height + 4 * $macro_halo + 2 * $row_height} {
  error [format "A stripe of %.2f um cannot hold the %.1f um window macros" $stripe_height $window_height]
}
set store_x [expr {$core_margin + $context_store_margin}]
set bank_x [expr {$store_x + $bank_width + $west_column_gap}]
set even_x [expr {$bank_x + $bank_width + $hash_logic_width}]
set odd_x [expr {$even_x + $window_width + $channel_width}]
set east_room [expr {$core_margin + $core_width - $odd_x - $window_width}]
if {$east_room < $east_column_min} {
  error [format "Only %.2f um are left east of the odd windows" $east_room]
}
set centre_x [expr {$die_width / 2.0}]
puts [format "Channel centre %.2f um east of the die centre; %.2f um east of the odd windows" \
  [expr {$even_x + $window_width + $channel_width / 2.0 - $centre_x}] $east_room]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set stripe_bottom [expr {$core_margin + ($lane_count - 1 - $lane) * $stripe_height}]
  set macro_y [expr {$stripe_bottom + ($stripe_height - $window_height) / 2.0}]
  set macro_y [expr {$core_margin + [snap [expr {$macro_y - $core_margin}] $macro_step]}]
  lassign [order_pair [dict get $windows $lane] even odd] even odd
  lassign [order_pair [dict get $banks $lane] a b] bank_a bank_b
  place $bank_a $bank_x [expr {$macro_y + ceil($bank_height / $macro_step) * $macro_step}] MY
  place $bank_b $bank_x $macro_y MY
  place $even $even_x $macro_y MY
  place $odd $odd_x $macro_y R0
}

# Group the pins by edge
# Ingress on the west and egress on the east, each centred; clock, reset, TAP
# and scan at the centre of the south edge, with the clock in the middle.
set port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set ingress_ports [lsearch -all -inline -glob $port_names in_*]
set egress_ports [lsearch -all -inline -glob $port_names out_*]
set south_ports [concat \
  [lsearch -all -inline -glob $port_names scan_in*] \
  {scan_en test_mode rst_n clk tck trst_n tms tdi tdo tdo_oe} \
  [lsearch -all -inline -glob $port_names scan_out*]]
set ingress_span [expr {[llength $ingress_ports] * $pin_pitch}]
set egress_span [expr {[llength $egress_ports] * $pin_pitch}]
set south_span [expr {[llength $south_ports] * $pin_pitch}]
set centre_y [expr {$die_height / 2.0}]

# Place the context store in the west column
# It faces east towards the dispatcher and sits south of the ingress pins.
set store_y [expr {$centre_y - $ingress_span / 2.0 - $context_store_margin - $bank_height}]
place $context_store $store_x $store_y MY

# Place the pins
set_io_pin_constraint -group -order -pin_names $ingress_ports \
  -region [format "left:%.3f-%.3f" [expr {$centre_y - $ingress_span / 2.0}] [expr {$centre_y + $ingress_span / 2.0}]]
set_io_pin_constraint -group -order -pin_names $egress_ports \
  -region [format "right:%.3f-%.3f" [expr {$centre_y - $egress_span / 2.0}] [expr {$centre_y + $egress_span / 2.0}]]
set_io_pin_constraint -group -order -pin_names $south_ports \
  -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $south_span / 2.0}] [expr {$centre_x + $south_span / 2.0}]]
place_pins -hor_layers $edge_pin_layer -ver_layers $south_pin_layer -min_distance $pin_pitch
if {[llength $port_names] != [llength $ingress_ports] + [llength $egress_ports] + [llength $south_ports]} {
  error "Some ports belong to no edge"
}

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_floorplan
