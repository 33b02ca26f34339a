# Reference and job for the equivalence check

# Take the folders and the sources from the command line
# Run it from the repository root:
#   gatesyn tools/eqcheck_reference.tcl WORK_DIR HINTS_DIR SOURCES..
# WORK_DIR and HINTS_DIR are real paths, without symbolic links, since the
# checker refuses a path through one. The clocks, constants, removed ports,
# wall budget and threads come from the environment.
set work_dir [lindex $argv 0]
set hints_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
set clocks $::env(EQ_CLOCKS)
set constants $::env(EQ_CONSTANTS)
set removed_ports $::env(EQ_REMOVED_PORTS)
set wall_seconds $::env(EQ_WALL)
set threads $::env(EQ_THREADS)
source flow/config.tcl
set input_dir $work_dir/in
file mkdir $input_dir

# Read the cells and macros that the source instantiates
read_liberty {*}$lvt_slow_libs {*}$macro_libs

# Write the reference without the scan outputs
read_rtl -top $design {*}$sources
remove_ports {*}$removed_ports
write_reference -findings $input_dir/ref_findings.txt $input_dir/ref.v

# Choose how an x of the reference counts
# Where the source leaves a value open, synthesis may pick any value for it.
set golden_x free
set findings [open $input_dir/ref_findings.txt r]
while {[gets $findings line] >= 0} {
  if {[lindex $line 0] in {x z undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $findings

# Take the keys that the hints ask for
# Clock gates inferred by synthesis need clock_gates: as_enables, for one.
set hint_keys {}
set hints [open $hints_dir/hints.lec r]
while {[gets $hints line] >= 0} {
  if {![string match "# the job needs *" $line]} {
    continue
  }
  if {![regexp {^# the job needs ([a-z_]+): ([a-z_]+)$} $line -> key value]} {
    error "Unknown request in $hints_dir/hints.lec: $line"
  }
  lappend hint_keys $key $value
}
close $hints

# Resolve a path through symbolic links
proc real_path {path} {
  set path [file normalize $path]
  while {[file type $path] eq "link"} {
    set path [file normalize [file join [file dirname $path] [file readlink $path]]]
  }
  return $path
}

# Quote each word of a list for the job file
proc quoted {words} {
  return [join [lmap word $words { string cat ' $word ' }] ", "]
}

# List every library of the netlist
set libraries [lmap lib [concat $lvt_slow_libs $slvt_slow_libs $macro_libs] { real_path $lib }]

# Write the job
# With two clocks the control rule is off, so glitches on clocks and resets
# and the crossings between the domains go unchecked here.
set pairs {}
foreach constant $constants {
  lassign [split $constant =] name value
  lappend pairs "'$name': $value"
}
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[quoted $libraries]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[quoted $clocks]\]"
puts $job "control_rule: off"
puts $job "constants: {[join $pairs {, }]}"
foreach {key value} $hint_keys {
  puts $job "$key: $value"
}
puts $job "hints: \['$hints_dir'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: report.json"
close $job
puts "Wrote $work_dir/job.yaml with golden_x $golden_x"
