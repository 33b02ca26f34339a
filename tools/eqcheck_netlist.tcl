# Netlist for the equivalence check

# Take the stage, the output file and the ports to leave out
# Run it from the repository root, with the three settings in the environment.
set odb_file $::env(EQ_ODB)
set netlist_file $::env(EQ_NETLIST)
set removed_ports $::env(EQ_REMOVED_PORTS)
read_db $odb_file
set block [ord::get_db_block]

# Check that every scan flop is on a chain
set open_inputs 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr open_inputs
  }
}
if {$open_inputs > 0} {
  error "$open_inputs scan flops have an open scan input: this stage comes before the chains are stitched"
}

# Leave out the scan outputs
# The source drives them low and the chains drive them in the layout, so they
# are taken off both designs; their buffers stay, unread.
set removed 0
foreach bterm [$block getBTerms] {
  regsub {\[[0-9]+\]$} [$bterm getName] {} port
  if {$port in $removed_ports} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
puts "Left out $removed scan output bits"

# List the cells without signal pins
# Taps, fillers and decaps have only supply pins and no Liberty function.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    lappend physical $name
  }
}
puts "Left out the cells without signal pins: $physical"

# Write the netlist
write_verilog -remove_cells $physical $netlist_file
