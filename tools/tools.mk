# Tool commands for each step
# The Makefile at the root names the steps; this file names the programs that run them.

# Installed flow with the ASAP7 platform, for a shell that does not set it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis: the script reads the sources and writes the netlist and reports.
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: each stage is a Tcl script in flow/, run in a session of its own.
LAYOUT = laypnr -exit

# GDS: the stream script reads the final DEF with the platform's layer map.
STREAM_GDS = klayout -zz -r tools/stream_gds.py

# Simulation of netlists and of the four-state reset check, with the file list,
# top module and seed filled in by the scripts
FOUR_STATE_SIMULATOR = poppy sim -f {files} --top {top} --seed {seed}
NETLIST_SIMULATOR = poppy sim -nospecify --threads 4 -f {files} --top {top} --seed {seed}

# Build of the RTL bench with a monitor on top, for the idle-SRAM check
BENCH_BUILDER = verilator

# Layout pictures, drawn offscreen
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# Sign-off
SIGNOFF = signoff

# Versions of the programs above
TOOL_VERSIONS = gatesyn --version; laypnr -version
