# Scan flop swap stage

source flow/common.tcl
open_stage 2_2_grid
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Replace every core flop with its scan twin
# The kit's scan flop has pins D, CLK and QN like the plain flop, plus SI and
# SE. The database cannot change a master whose pins differ, so each flop is
# rebuilt under its own name with the same connections.
set swapped 0
foreach flop [core_flops $block] {
  set master [[$flop getMaster] getName]
  if {[string match SDFH* $master]} {
    continue
  }
  set twin [$db findMaster [scan_twin $master]]
  if {$twin eq "NULL"} {
    error "No scan twin for $master of [$flop getName]"
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Give every clock gate the scan enable as its test enable
# Gates that synthesis inferred have it tied low; those of the source already
# take scan_en.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "Clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr retied
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "Joined $retied clock gates to scan_en"

# Count what is left unscanned
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Flops and latches left off the chains: $plain"

global_connect
save_stage 2_3_scan_swap
