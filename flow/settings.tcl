# Flow settings for hyrrokkin_lz, by stage

set design_top hyrrokkin_lz

# Platform
set kit_dir $::env(KIT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/asap7_tech_7m.lef
set vt_tags {L SL}
set macro_masters {fakeram7_64x256 fakeram7_2048x39 fakeram_256x64 fakeram_256x128 fakeram7_256x32}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/lef/$master.lef
  lappend macro_libs $kit_dir/lib/NLDM/$master.lib
}

# Slow corner, CORNER WC of the stock platform
set slow_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $kit_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}

# Cells that repair may not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set tie_low_cell TIELOx1_ASAP7_75t_L
set tie_high_cell TIEHIx1_ASAP7_75t_L

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# The frozen outline: 1.6:1 at 48% of release 1.0's synthesized cells
set die_size {328.320 205.200}
set core_utilization 0.48
set die_aspect 1.6
set core_margin 2.16
set macro_halo 2.0
set min_channel 6.0
set tree_channel 6.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Columns from west to east, after the data flow. A logic column gives its
# width at a 317 um core, and the logic columns share what the macro columns
# leave of the real core width in these proportions. A macro column stacks
# its macros from the south up, or sets them side by side in a row, on the
# named core edge. Macros are named as master and index, the index counting
# that master's instances in the order of their hierarchical names. The
# history banks alternate between the two columns, so that each two-row read
# takes one bank from either side of the history channel.
set floorplan_columns {
  {logic west_strip 6}
  {stack history_a FN south {fakeram7_64x256:0 fakeram7_64x256:2}}
  {logic history_channel 18}
  {stack history_b N south {fakeram7_64x256:1 fakeram7_64x256:3 fakeram_256x64:0}}
  {logic walker_channel 16}
  {row tree N north {fakeram7_2048x39:0 fakeram7_2048x39:1 fakeram7_2048x39:2 fakeram7_2048x39:3}}
  {logic collector 8}
  {stack lists FN north {fakeram_256x128:0 fakeram_256x128:1}}
  {logic price 42}
  {stack choices N south {fakeram7_256x32:0 fakeram7_256x32:1}}
  {logic trace 16}
}

# Macro pins sit on M4 tracks when the macro's y is a multiple of this pitch.
set macro_y_grid 0.048

# Hierarchy that each master must sit under
set macro_hierarchy {
  fakeram7_64x256  {u_history}
  fakeram7_2048x39 {u_tree_walker u_history}
  fakeram_256x64   {u_hash_head}
  fakeram_256x128  {u_match_collect}
  fakeram7_256x32  {u_price_engine}
}

# Pins
# The table holds the pins of releases 1.0 to 1.2, which the tile keeps.
set pin_table $::env(FLOW_DIR)/pins.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_ports {s_axis_*}
set east_ports {m_tok_*}
set south_ports {apb_* pclk presetn scan_*}
set north_corner_ports {clk rst_n}
set north_corner_window 10.0

# Power grid
set rail_width 0.018
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.300
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 0.513
# M7 takes the widest entry of its width table. Nine pitches span the bump
# pitch, which keeps every bump on a strap of its own net.
set m7_width 0.544
set m7_pitch [expr {50.0 / 9}]
set m6_m7_cut_pitch 0.078
set m7_track_limit 0.30
set m6_track_limit 0.15

# Bump lattice, first VDD point from the core's southwest corner
# The VSS lattice lies 25 um further in x and y. With both lattices starting
# 12.5 um from the corner, VSS had no point within 37.5 um of the west, east
# or south edge, and the south corners, under the history banks and the
# choices, dropped 2.84%. Starting VDD 37.5 um in from the west edge puts
# the VSS columns on the outside in x while VDD keeps the south row, so each
# rail has one near side at every south corner.
set bump_pitch 50.0
set bump_origin {37.5 12.5}

# Scan
set scan_chains 8
set scan_length_tolerance 0.10
set scan_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_apb_clock_port pclk
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_inverter_cell INVx2_ASAP7_75t_L
set scan_buffer_cell BUFx2_ASAP7_75t_L
set sync_first_stage_regexp {\.stage1(\[[0-9]+\])?(\$|$)}
set scan_row_bin 5.0

# Repair
# Sign-off's extraction gives long nets more slew than the flow's estimate
# (the test enable into the 345 clock gates read 0.342 ns against the 0.320
# limit), so repair keeps 15% of the limit in hand.
set slew_margin 15

# Placement
set place_density 0.55
set place_seed 1

# Timing reports
set walker_hierarchy u_tree_walker
set walker_macro_masters {fakeram7_2048x39 fakeram7_64x256}

# Spare cells
# One group holds what a small metal-only fix needs: inverting and
# non-inverting two-input gates, an AND-OR and an OR-AND gate, an XOR,
# inverters, buffers of two strengths and a scan flop, every input on the
# group's own tie cell. The pitch keeps every cell well inside 40 um of a
# group where the grid falls on a macro and its group moves to the nearest
# channel.
set spare_prefix spare
set spare_clock_port clk
set spare_group {
  TIELOx1_ASAP7_75t_L tie
  NAND2x1_ASAP7_75t_L nand2_0
  NAND2x1_ASAP7_75t_L nand2_1
  NAND2x1_ASAP7_75t_L nand2_2
  NOR2x1_ASAP7_75t_L nor2_0
  NOR2x1_ASAP7_75t_L nor2_1
  NOR2x1_ASAP7_75t_L nor2_2
  AND2x2_ASAP7_75t_L and2_0
  AND2x2_ASAP7_75t_L and2_1
  OR2x2_ASAP7_75t_L or2_0
  OR2x2_ASAP7_75t_L or2_1
  AO21x1_ASAP7_75t_L ao21
  OA21x2_ASAP7_75t_L oa21
  XOR2x2_ASAP7_75t_L xor2
  INVx2_ASAP7_75t_L inv_0
  INVx2_ASAP7_75t_L inv_1
  BUFx2_ASAP7_75t_L buf_0
  BUFx2_ASAP7_75t_L buf_1
  BUFx4_ASAP7_75t_L buf_2
  SDFHx1_ASAP7_75t_L flop
}
set spare_pitch {36.0 34.0}
set spare_reach 40.0
set spare_reach_margin 6.0
set spare_pin_field 2.0
set spare_search_rows 16

