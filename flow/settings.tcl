set platform $::env(FLOW_HOME)/platforms/asap7

# kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram_256x64.lef]

# libraries by corner
# The macros have one typical view, which serves every corner.
set corner_libs {}
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib
  dict set corner_libs $corner $libs
}
set slow_libs [dict get $corner_libs slow]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set rcx_rules $platform/rcx_patterns.rules

# Repair keeps to LVT and RVT, so that the SLVT share stays with synthesis.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_ASAP7_75t_SL}

# floorplan
# The outline is fixed at RTL freeze, from the scan-inserted area at 54% and
# 3:2 (specification, Floorplan).
set die_width 206.172
set die_height 137.430
set core_margin 2.16
set utilization 0.54
set aspect_ratio 1.5

# Band widths come from the units' area at the placement density. The array
# channel takes what the others leave.
set ingest_strip 18.0
set window_channel 22.0
set window_channel_min 20.0
set array_channel_min 40.0
set head_strip 30.0
set stack_height_max 84.1
set macro_halo 1.08
set row_min_width 16.0

# The head unit's region is its strip and the rows north and south of W1.
set head_region_macro u_weight_ram1
set head_north_arm 0.0

# The sequencer's region is the rows north of W0, next to the array channel.
set sequencer_region_macro u_weight_ram0

# placement groups by region, held through global placement only
set placement_groups {head u_head.* sequencer u_sequencer.*}

# Facing edges of neighbouring macros stand this far apart, two M4 tracks.
# The macros' M4 obstructions and some of their pins reach their edges, and
# touching macros break M4 spacing there.
set macro_gap 0.096

# Each macro: instance, band, height above the stack's foot, orientation.
# R0 puts the pins on the west edge and MY on the east.
set macro_plan {
  u_ctu_ram     ctu           0 R0
  u_act_ram1    side_x        0 MY
  u_act_ram0    side_x   42.096 MY
  u_act_ram3    side_y        0 R0
  u_act_ram2    side_y   42.096 R0
  u_weight_ram0 weight_west   0 MY
  u_weight_ram1 weight_east   0 R0
}

# units
# Each unit by its cells' name patterns, and the bands that hold it. The
# window unit's weight read-data and next-weight registers face W0 and W1
# across the array channel.
set unit_plan {
  ingest    {u_ingest.* u_ctu_ram.*}             {ingest ctu_rows}
  window    {u_window.* u_act_ram*}              {window act_rows array}
  sequencer {u_sequencer.*}                      {north window}
  array     {u_mac_array.* u_weight_ram*}        {array w0_rows}
  head      {u_head.*}                           {head}
  regs      {u_regs.*}                           {north}
}
set unit_inside_min 80

# pins
set pin_sides {
  left   {ctu_in_*}
  right  {split_out_*}
  top    {s_axi_* clk cfg_clk rst_n cfg_rst_n}
  bottom {scan_*}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_corner_avoidance 4.0
# Each edge keeps release 1.3's pin order and places, spread over the edge's
# own length, because the pin placer follows the netlist and would move the
# pins with any change to it (flow/pins.tcl).
set pin_table runs/pins-1.3.tsv

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 4.0}
set m8_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set m9_strap {width 1.6 spacing 1.0 pitch 10.8 offset 2.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set top_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set supply_pin_layer M9

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_stripe_height 5.4

# slices
set slice_offset 6.0
set slice_group_gap 2.0
set slice_tolerance 1.0

# spare cells
# One module at each point of a grid over the standard-cell rows, so that a
# metal-only change finds gates of every kind within a few microns of any
# register (specification, Spare cells). Inputs of the NAND-type gates are
# tied high and all others low, so that each module offers both constants.
set spare_module {
  NAND2x1_ASAP7_75t_R  2 high
  NOR2x1_ASAP7_75t_R   2 low
  INVx1_ASAP7_75t_R    2 low
  BUFx2_ASAP7_75t_R    2 low
  AOI22x1_ASAP7_75t_R  1 low
  OAI22x1_ASAP7_75t_R  1 high
  XOR2x1_ASAP7_75t_R   1 low
  AND5x1_ASAP7_75t_R   1 high
  OR5x1_ASAP7_75t_R    1 low
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_pitch_x 12.96
set spare_pitch_y 10.8
set spare_rows 2

# placement and routing
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# A gate drives its cluster's flip-flops directly where the cluster is small,
# so gated branches get no leaf buffer of their own. Banks spread wider than
# this get a copy of their gate for each cluster.
set gate_bank_span 24.0
set port_buffer BUFx4_ASAP7_75t_R
set clock_wire_layer M5

# clock tree
# Gated branches add the gate's delay at the leaves. The stronger buffers keep
# the insertion delay at release 1.0's, where BUFx12 and BUFx8 came out 25 to
# 50 ps later.
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_skew_max 30
# Late clock arrival at SS at each clock's reference register, from the
# first cell after the clock pin, as the views read it without a port driver.
# The roots are padded or trimmed towards these figures. Release 1.2 aimed
# them at release 1.1's published insertion delays. Release 1.3 was built and
# signed off with the same figures and publishes its own delays from its
# record run (integration notes, Clocks), so a change here moves the views.
set clock_insertion_late {clk 264.2 cfg_clk 246.5}
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_delay 25
set clock_root_trims {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_pads_max 16
# early leaves
# Built from release 1.9's RTL, the full-size tree left 33.3 ps between the
# earliest register (the window unit's CTU data) and the latest (a column's
# scaled sum) at sign-off, over the clock target of 30.2 ps. The ECO delays
# the early leaves on extracted wires towards a window below the latest, on
# its own estimate, by buffers and by the size of their drivers (runs record,
# runs 31 and 35).
set clock_balance_window 24
set clock_leaf_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L}
set clock_gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# Slew at SS, on the ECO's estimate, that a smaller driver may leave at its
# registers' clock pins. Sign-off allows 60 ps at TT, and a first trial
# without this limit left 16 pins at 61.8 ps there.
set clock_leaf_slew_max 60
# tree options of the installed tool, which its own options file sets
set clock_tree_options {}
set hold_margin 10
set slvt_share_max 0.25

# routing
# Detailed routing starts only where global routing leaves setup within 2% of
# the period.
set route_setup_floor -18
set fill_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}

# stream
set layer_map_tech $platform/KLayout/asap7.lyt
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# metal-only change
# The change's nets use M2 and M3 alone, the lowest pair that runs both ways,
# so that M4 and every layer above stay as the base has them.
set change_bottom_layer M2
set change_top_layer M3

# eco
# On extracted wires the ECO repairs hold below 8 ps: the 6 ps that the block
# keeps for flat timing at the top, and 2 ps for the difference between this
# extraction and sign-off's.
set eco_hold_margin 8

# layout variant
# A derivative layout of the same RTL (LAYOUT_VARIANT, which the make level
# sets) overrides some of the settings above from a file of its own. The
# full-size layout sets no variant, so it reads the settings above alone.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
  source [file join [file dirname [info script]] variant_$::env(LAYOUT_VARIANT).tcl]
}
