# Size by unit

# Take the output folder, lane count, flat results and sources
# Run it from the repository root:
#   gatesyn tools/hierarchy.tcl OUT_DIR NUM_LANES FLAT_RESULTS SOURCES..
# FLAT_RESULTS is the results.txt of the flat synthesis at the same NUM_LANES,
# or "none". The netlist serves the size report alone; the flow takes its
# netlist from tools/synth.tcl.
set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set flat_results [lindex $argv 2]
set sources [lrange $argv 3 end]
set flat_limit 2.0
source flow/config.tcl
file mkdir $out_dir
set_thread_count 8
puts "Hierarchy: NUM_LANES $lanes into $out_dir"

# Read the slow-corner LVT cells, then the macros
read_liberty -dont_use $dont_use_cells {*}$lvt_slow_libs {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_tie_cells -high $tie_high -low $tie_low

# Keep registers as tools/synth.tcl does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside those of the source
set_clock_gating -cells $clock_gate_cell

# Keep every module, optimised over the borders as in the flat run
set_keep_hierarchy -all -across

# Read the design and its functional constraints
read_rtl -top $design -parameter NUM_LANES=$lanes {*}$sources
link_design $design
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Time rst_n to the core clock, as tools/synth.tcl does
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports rst_n]

# Build the netlist
puts "Hierarchy: synthesising"
synthesize -stages $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
puts "Hierarchy: synthesis done"

# Read a count from a results file
proc read_count {file key} {
  if {![file exists $file]} {
    error "Hierarchy: $file is missing"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key (\[0-9\]+)\$" $text -> count]} {
    error "Hierarchy: no $key line in $file"
  }
  return $count
}

# Read the outlines of the cells, the macros and the site
# The floorplan sizes the core from these outlines, with every flop at its scan
# twin's size.
set outline [dict create]
foreach lef [concat $cell_lefs $macro_lefs] {
  set channel [open $lef]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^(MACRO|SITE)\s+(\S+)} $line -> kind word]} {
      set name $word
    } elseif {$name ne "" && \
        [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      dict set outline $name [list $width $height]
      set name ""
    }
  }
  close $channel
}
proc outline_area {outline name} {
  lassign [dict get $outline $name] width height
  return [expr {$width * $height}]
}

# Name the unit of each instance path
# Lane paths are matched after their g_lane[N]. prefix.
set shared_rules {
  {^$}                                         {top level}
  {^u_ingress$}                                {ingress}
  {^u_dispatch$}                               {dispatcher}
  {^u_ctx_store$}                              {context store}
  {^u_ctx_store/u_ram$}                        {SRAM wrapper}
  {^u_merge$}                                  {merge}
  {^u_mbist$}                                  {MBIST}
  {^u_tap(/u_sync)?$}                          {TAP}
  {^u_(reset|request)_sync$}                   {synchronisers}
}
set lane_rules {
  {^u_icg$}                                    {clock gate}
  {^u_lane$}                                   {lane top}
  {^u_lane/g_context\[[0-3]\]\.u_stage$}       {input queues}
  {^u_lane/u_issue$}                           {issue}
  {^u_lane/u_hash$}                            {hash}
  {^u_lane/u_window$}                          {window}
  {^u_lane/u_align$}                           {align}
  {^u_lane/u_compare$}                         {compare}
  {^u_lane/u_match$}                           {match}
  {^u_lane/u_huff$}                            {huff}
  {^u_lane/u_pack$}                            {pack}
  {^u_lane/u_pack/u_queue$}                    {lane queue}
  {^u_lane/u_(hash/u_bank_[ab]|window/u_(even|odd))$} {SRAM wrappers}
}
proc unit_of {path rules} {
  foreach {pattern unit} $rules {
    if {[regexp $pattern $path]} {
      return $unit
    }
  }
  return ""
}

# Count each cell into its unit
# The kinds are flops, clock gates, other logic and macros.
puts "Hierarchy: counting cells by unit"
set counts [dict create]
set areas [dict create]
set macro_types [dict create]
set liberty_area 0.0
set cell_count 0
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set slash [string last / $name]
  set path [expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}]
  if {[regexp {^g_lane\[([0-9]+)\]\.(.*)$} $path -> lane inner]} {
    set group "lane $lane"
    set unit [unit_of $inner $lane_rules]
  } else {
    set group shared
    set unit [unit_of $path $shared_rules]
  }
  if {$unit eq ""} {
    error "Hierarchy: no unit for the instance path '$path' of $name"
  }
  if {[get_property $cell is_macro]} {
    set kind macros
  } elseif {[string match DFF* $master]} {
    set kind flops
  } elseif {[string match ICG* $master]} {
    set kind gates
  } else {
    set kind logic
  }
  set twin $master
  regsub {^DFFHQN(x[0-9])_} $master {SDFH\1_} twin
  if {![dict exists $outline $twin]} {
    set twin $master
  }
  set key [list $group $unit $kind]
  dict incr counts $key
  if {![dict exists $areas $key]} {
    dict set areas $key 0.0
  }
  dict set areas $key [expr {[dict get $areas $key] + [outline_area $outline $twin]}]
  if {$kind eq "macros"} {
    dict incr macro_types $master
  }
  set liberty_area [expr {$liberty_area + [get_property $cell area]}]
  incr cell_count
}

puts "Hierarchy: $cell_count cells"

# Sum the counts and areas of the keys that match
proc sum_of {table group unit kind} {
  set total 0
  dict for {key value} $table {
    lassign $key key_group key_unit key_kind
    if {[string match $group $key_group] && [string match $unit $key_unit] &&
        [string match $kind $key_kind]} {
      set total [expr {$total + $value}]
    }
  }
  return $total
}

# Format one row of a table
set kinds {flops gates logic macros}
proc table_row {label group unit} {
  global counts areas kinds
  set row [format "%-18s %7d" $label [sum_of $counts $group $unit *]]
  foreach kind $kinds width {7 11 7 7} {
    append row [format " %${width}d" [sum_of $counts $group $unit $kind]]
  }
  set macro_area [sum_of $areas $group $unit macros]
  set cell_area [expr {[sum_of $areas $group $unit *] - $macro_area}]
  append row [format " %10.1f %10.1f" $cell_area $macro_area]
  return $row
}
set header [format "%-18s %7s %7s %11s %7s %7s %10s %10s" \
  "" Cells Flops "Clock gates" Logic Macros "Cells um2" "Macros um2"]

# List the units of each group in a fixed order
set shared_order {
  ingress dispatcher {context store} {SRAM wrapper} merge MBIST TAP
  synchronisers {top level}
}
set lane_order {
  {input queues} issue hash window align compare match huff pack
  {lane queue} {SRAM wrappers} {lane top} {clock gate}
}
set lane_groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend lane_groups "lane $lane"
}
dict for {key count} $counts {
  lassign $key group unit kind
  set order [expr {$group eq "shared" ? $shared_order : $lane_order}]
  if {$group ne "shared" && $group ni $lane_groups || $unit ni $order} {
    error "Hierarchy: unit '$unit' of '$group' is not in the report's order"
  }
}

# Write the tables
set lines [list "NUM_LANES = $lanes" ""]
lappend lines "Units shared by the lanes" $header
foreach unit $shared_order {
  lappend lines [table_row $unit shared $unit]
}
lappend lines [table_row "shared total" shared *] ""
foreach group $lane_groups {
  lappend lines "Units of [string totitle $group]" $header
  foreach unit $lane_order {
    lappend lines [table_row $unit $group $unit]
  }
  lappend lines [table_row "$group total" $group *] ""
}
lappend lines "Totals" $header
lappend lines [table_row shared shared *]
foreach group $lane_groups {
  lappend lines [table_row $group $group *]
}
lappend lines [table_row design * *] ""

# Check the flops against the registers of the run
# Every cell has its unit by now, or the count above stopped.
set total_cells [read_count $out_dir/results.txt cells]
set registers [read_count $out_dir/results.txt registers]
set flops [sum_of $counts * * flops]
if {$flops != $registers || $cell_count != $total_cells} {
  error "Hierarchy: $flops flops in $cell_count cells,\
    against $registers registers in $total_cells cells"
}

# Size the core as the floorplan does
# At the target utilisation and aspect ratio, rounded to whole sites and rows.
set macro_area [sum_of $areas * * macros]
set cell_area [expr {[sum_of $areas * * *] - $macro_area}]
set standard_cells [expr {$cell_count - [sum_of $counts * * macros]}]
lassign [dict get $outline $site] site_width row_height
set core_area [expr {($cell_area + $macro_area) / $utilisation}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($aspect_ratio * $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Write the silicon area
set macro_list {}
dict for {master count} $macro_types {
  lassign [dict get $outline $master] width height
  lappend macro_list [format "%d x %s (%.3f x %.3f um)" $count $master $width $height]
}
lappend lines "Silicon area"
lappend lines [format \
  "Standard cells: %d, %.1f um2 with every flop at its scan twin's size (%.4f um2 a cell)" \
  $standard_cells $cell_area [expr {$cell_area / $standard_cells}]]
lappend lines [format "Macros: %s, %.1f um2" [join $macro_list ", "] $macro_area]
lappend lines [format \
  "Core at %.0f%% utilisation and %.1f:1: %.1f um2, %.1f x %.1f um (die %.1f x %.1f um, %.0f um2)" \
  [expr {100 * $utilisation}] $aspect_ratio [expr {$core_width * $core_height}] \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
lappend lines ""

# Compare with the flat synthesis
lappend lines "Synthesis"
lappend lines [format "By hierarchy: %d cells (%d registers), %.1f um2 by the Liberty areas" \
  $cell_count $registers $liberty_area]
if {$flat_results eq "none"} {
  lappend lines "Flat: no flat run at NUM_LANES = $lanes to compare with"
} else {
  set flat_cells [read_count $flat_results cells]
  set flat_registers [read_count $flat_results registers]
  set change [expr {100.0 * ($cell_count - $flat_cells) / $flat_cells}]
  lappend lines [format "Flat: %d cells (%d registers); by hierarchy %+.2f%% (limit %.0f%%)" \
    $flat_cells $flat_registers $change $flat_limit]
}
lappend lines ""

# Write the report, then judge the flat comparison
# Seen to fail: with a flat results.txt edited to 90000 cells (13.3% apart).
set channel [open $out_dir/units.txt.new w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$flat_results ne "none" && abs($change) > $flat_limit} {
  error [format "Hierarchy: %d cells by hierarchy against %d flat, %+.2f%%, beyond %.0f%%" \
    $cell_count $flat_cells $change $flat_limit]
}
file rename -force $out_dir/units.txt.new $out_dir/units.txt
puts "Hierarchy: wrote $out_dir/units.txt"
