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
# The same cells at the fast and typical corners, for hold repair and reports
set lvt_fast_libs [string map {_SS_ _FF_} $lvt_slow_libs]
set slvt_fast_libs [string map {_SS_ _FF_} $slvt_slow_libs]
set lvt_typical_libs [string map {_SS_ _TT_} $lvt_slow_libs]
set slvt_typical_libs [string map {_SS_ _TT_} $slvt_slow_libs]
# The macros' Liberty comes last, because the first file sets the units.
set macro_libs [list $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x64.lib]

# Cells kept out of the netlist
# Fractional sizes crowd the pins, and flops with a Q output have no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set clock_gate_cell ICGx1_ASAP7_75t_L
# Keep the double-height clock gates out of the layout. The clock tree sized
# the inferred gates up to them, while they have the load limit of ICGx4 and
# ICGx5 (92 fF) at 2.3 times the area and 2.7 times the clock pin load.
set layout_dont_use_cells {ICG*DC_ASAP7_75t_*}
set slvt_cells *_ASAP7_75t_SL
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx4_ASAP7_75t_L
set scan_buffer BUFx12f_ASAP7_75t_L

# Outline
# The core is sized from the synthesised netlist at the target utilisation
# and aspect ratio, unless core_size gives it. The repair of the TAP and BIST
# after release 1.2 keeps release 1.2's core, sized from the netlist of its
# RTL freeze (b587dff), so that the outline, the pins and the bump feed points
# stay those of release 1.2.
set utilisation 0.53
set aspect_ratio 1.3
set core_margin 2.16
set core_size {226.584 294.570}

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
# Clock nets above the registers' own leaf nets, the trunk among them, run on
# M5 to M7, whose wires have a third to a half of the lower layers' resistance.
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers M2-M7
set clock_layers M5-M7

# Global placement
set place_density 0.62

# Egress fence
# The egress registers and the egress port buffers are placed in a fence this
# wide along the east edge, over the egress pins and egress_fence_overhang um
# beyond them at each end.
set egress_fence_width 4.32
set egress_fence_overhang 2.0

# Scan
set chain_count 8
set chain_band 5.4

# Clock tree
# The trunk and the lane gates drive long wires at the root, and the tree uses
# mid-size and large buffers. Leaf clusters of up to 40 sinks within 60 um take
# a level out of each lane tree. An inferred gate whose registers span more
# than gated_net_span um (half perimeter) is copied beside each group of them.
# A branch that ends early gets delay buffers at its root; where a whole
# branch_delay_cell overshoots, the last one is tried in each of the
# branch_trim_cells. Each SRAM clock pin (25 fF) gets a buffer of its own, of
# the size and source that clock the macro nearest to macro_clock_lead ps
# ahead of its tree's registers, which eases hold at its inputs.
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
set lane_gate_cell ICGx4_ASAP7_75t_L
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_buffer_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_estimate_layer M5
set clock_skew_target 40
set clock_tree_options {-sink_clustering_size 40 -sink_clustering_max_diameter 60}
set gated_net_span 20
set branch_delay_cell BUFx12_ASAP7_75t_L
set branch_overshoot 5
set branch_trim_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set macro_clock_cells {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set macro_clock_delay 35
set macro_clock_lead 10
set macro_clock_reach 80

# Timing repair after the tree
# Every mode is timed at the slow and fast corners. Setup repair aims a little
# past zero for the wires to come; hold repair keeps a margin at both corners.
set timing_modes {func shift mbist}
set setup_margin 10
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing
# Each layer keeps a share of its tracks free for detailed routing.
set routing_adjustment 0.25

# ECO on the routed block
# Rounds of repair on extracted wires, each followed by routing the changed
# nets again. Hold is aimed a little past zero, as extraction is final here.
# Ends under eco_hold_floor ps also get a round, since the flow's extraction
# has read hold up to 2.6 ps better than the sign-off's (an SRAM data input at
# FF on a layout of the 769 ps flow: +1.9 ps in the flow, -0.7 ps at sign-off).
set eco_rounds 3
set eco_hold_margin 3
set eco_hold_floor 3.0

# Fill
# The filler placement matches each gap's threshold voltage, so the SLVT
# fillers fill gaps beside the SLVT cells that the setup repair may choose.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Views
# Fillers and taps carry no logic and stay out of the hand-off netlist.
set physical_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L}
