# Flow settings for hyrrokkin_lz after detailed placement, by stage

# Corners and modes
# The SRAM views are typical only, so both corners read the same macro Liberty.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
set corner_libs [dict create \
  slow [concat $slow_libs $macro_libs] \
  fast [concat $fast_libs $macro_libs]]
set mode_sdcs [dict create \
  func $::env(SDC_FILE) \
  shift $::env(SHIFT_SDC_FILE)]

# Clock tree
set core_clock core_clk
set apb_clock apb_clk
set clock_port clk
set clock_gate_pattern ICG*
set sram_clock_pin clk
set clock_wire_layer M5
set clock_latency_limit 350.0
set clock_skew_limit 80.0

# Tree below the tap
# SLVT buffers keep the insertion delay under its limit with room to spare.
# The whole tree is under 1% of the instances.
set clock_tree_cells {
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set clock_tree_skew 50.0

# Trunk
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_spacing 135.0
set trunk_layers M6-M7
set trunk_ndr clock_trunk
set trunk_edge_offset 1.5

# SRAM clock pins
# The least lead over the mean register arrival at the slow corner
set sram_clock_lead 40.0
# Drives a macro clock pin (25 fF) behind its gate
set sram_clock_buffer BUFx4f_ASAP7_75t_SL

# Test inputs as the mode constraints hold them
set test_input_values {
  func  {scan_en 0 scan_mode 0}
  shift {scan_en 1 scan_mode 1}
}

# Repair after the tree
set setup_margin 0.0
# The engine tile's flat timing can read hold a few picoseconds worse than
# the block alone, so hold is repaired to 10 ps and not to zero.
set hold_margin 10.0
set hold_buffer_limit 30
# Delay cells are barred with the other weak cells, but for hold a slow cell
# is what is wanted: one of them replaces a string of small buffers on a scan
# hop. They are freed for hold repair alone.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global route
set route_layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set route_congestion_iterations 100

# Detailed route
# The placer fills beside each flavour with its own filler.
set fill_cells [concat {*}[lmap tag $vt_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
set route_seed 1

# ECO
set eco_setup_margin 5.0
set eco_hold_margin 10.0
set port_buffer_cell BUFx2_ASAP7_75t_L
