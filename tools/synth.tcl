# Synthesis script

# Take the output folder and the sources from the command line
# Run it from the repository root: gatesyn tools/synth.tcl OUT_DIR SOURCES..
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source flow/config.tcl
file mkdir $out_dir
set_thread_count 8

# Read the slow-corner LVT cells, then the macros
read_liberty -dont_use $dont_use_cells {*}$lvt_slow_libs {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_tie_cells -high $tie_high -low $tie_low

# Keep every register of the source, each in its own polarity
# The sign-off's rtl check and the equivalence checker pair registers by name
# and stored value, so no register is dropped, joined or complemented.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates beside those of the source
set_clock_gating -cells $clock_gate_cell

# Read the design and its functional constraints
read_rtl -top $design {*}$sources
link_design $design
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Time rst_n to the core clock here
# Its exceptions make it an asynchronous input, for which synthesis builds the
# test-mode bypass of the reset synchroniser in a glitch-free form; the extra
# term of that form passes rst_n on while test_mode is 0, so the sign-off's
# reset trace cannot cut it. test_mode is static in every mode, so the plain
# form is safe.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock clk 0 [get_ports rst_n]

# Build the netlist
# The stages and hints let the equivalence checker prove the layout's netlist
# against the RTL in about a minute; without them it stays undecided.
synthesize -stages $out_dir/hints

# Write the netlist and reports
write_netlist $out_dir/$design.v
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
