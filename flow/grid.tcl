# Power grid stage

source flow/common.tcl
open_stage 2_1_floorplan

# Join every supply pin to VDD or VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 along the rows, then M5 to M9 straps in alternate
# directions. M9 carries the bumps, which are 50 um apart over the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 3.0

# Vias between the layers
# The kit's rules want wider cut pitches above M6 than the default arrays give.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The macros' supply pins run east to west on M4 over their whole width; the
# core's M5 straps cross them, and this grid adds the vias.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the macros' supply pins and the grid
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has an unconnected supply pin [[$iterm getMTerm] getName]"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_grid
