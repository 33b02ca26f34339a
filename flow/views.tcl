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

# Write the abstract, the netlist and the constraints
if {$view eq "abstract"} {
  read_views
  read_db $layout_dir/6_final.odb
  foreach mode $timing_modes {
    set_mode $mode
    read_sdc -mode $mode constraints/$mode.sdc
  }
  write_abstract_lef $view_dir/$design.lef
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
