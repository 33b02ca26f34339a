# Tool commands for each step
# The Makefile at the root names the steps; this file names the programs that run them.

# Synthesis: the script reads the sources and writes the netlist and reports.
SYNTHESIS = gatesyn tools/synth.tcl

# Layout: each stage is a Tcl script in flow/, run in a session of its own.
LAYOUT = laypnr -exit

# Versions of the programs above
TOOL_VERSIONS = gatesyn --version; laypnr -version
