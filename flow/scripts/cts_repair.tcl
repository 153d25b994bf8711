# Repair after the tree: limits, setup at the slow corner, hold at both corners in both modes

source $::env(FLOW_DIR)/scripts/route_common.tcl

# Port budgets count from the mean register arrival once the tree is built,
# so the constraints are read with the tree in place.
set ::clock_tree_built 1
load_layout $layout_dir/7_cts.odb {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
stage_figures cts_repair_start $report_dir/cts_repair_start.rpt

# Limits
repair_design -slew_margin $slew_margin
repair_test_nets {func shift}

# Setup, then hold
# Hold repair sees every scene, so the shift mode's paths (scan_out against
# the core tree, chain hops across the two trees) are padded in the same
# pass as the functional ones. Without -hold_missed_only the repair also pads
# ends that already meet the margin. On the global routes that came to 1,663
# buffers for 28 failing ends.
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_limit
set_dont_use $hold_delay_cells

# Legal placement
detailed_placement
optimize_mirroring
check_legal_placement $report_dir/cts_repair_placement.rpt
check_supplies

# Timing
estimate_parasitics -placement
report_timing_summary $report_dir/cts_repair_timing.rpt
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 >> $report_dir/cts_repair_hold.rpt
}
fail_on_unconstrained_loads $report_dir/cts_repair_check_setup.rpt
report_walker_legs $report_dir/cts_repair_walker.rpt
set clock_file $report_dir/cts_repair_clock.rpt
file delete $clock_file
trunk_report func $clock_file
set core_figures [clock_tree_report $core_clock func $clock_file]
sram_clock_report $core_figures $clock_file
stage_figures cts_repair $report_dir/cts_repair.rpt

write_stage 8_cts_repair
write_verilog $layout_dir/8_cts_repair.v
