# Layout settings

# Design and kit
# This file holds plain assignments only, so that synthesis can read it too.
set design joaquinite
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Cell views
# LVT is the main flavour; SLVT is loaded for timing repair alone.
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram_256x64.lef]
set lvt_slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
set slvt_slow_libs [list \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz]
# The macros' Liberty comes last, because the first file sets the units.
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib]

# Cells kept out of the netlist
# Fractional sizes crowd the pins, and flops with a Q output have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set clock_gate_cell ICGx1_ASAP7_75t_L
set slvt_cells *_ASAP7_75t_SL
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set scan_buffer BUFx12f_ASAP7_75t_L

# Outline
set utilisation 0.53
set aspect_ratio 1.3
set core_margin 2.16

# Macro stripes
# Three lane stripes are stacked north to south, lane 0 at the north. The gaps
# between macros leave at least 14 um of rows inside the halos, so that each
# row piece gets a tap.
set lane_count 3
set context_store_margin 2.0
set west_column_gap 18.0
set hash_logic_width 20.0
set channel_width 20.0
set east_column_min 40.0
set macro_halo 2.0
set pin_side_clearance 6.0
set pin_side_density 40

# Pins
set edge_pin_layer M4
set south_pin_layer M5
set pin_pitch 0.384

# Taps and routing layers
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Global placement
set place_density 0.62

# Scan
set chain_count 8
set chain_band 5.4
