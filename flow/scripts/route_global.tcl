# Global route on M2 to M7, timing repair on the routes, antennas

source $::env(FLOW_DIR)/scripts/route_common.tcl

set ::clock_tree_built 1
load_layout $layout_dir/8_cts_repair.odb {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity
# M2 and M3 carry the cells' pin access, and the grid takes a share of M5 to
# M7 that its straps already block, so the lower layers keep more in hand.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router stops with an error on overflow of the full capacity. What is
# left over the adjusted capacity is reported, since detailed routing can
# still use it.
proc route_or_fail {args} {
  if {[catch {tee -variable route_log [concat global_route $args]} message]} {
    flow_fail "global route: $message"
  }
  set overflow 0
  foreach line [split $route_log \n] {
    regexp {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $line -> overflow
  }
  return $overflow
}

set overflow [route_or_fail -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/route_global_congestion.rpt -verbose]
estimate_parasitics -global_routing
stage_figures route_global_first $report_dir/route_global_first.rpt [list "adjusted overflow" "$overflow tracks"]

# Repair on the routes
# Setup and hold are repaired again with wires from the routes. Cells that
# change are legalized and their nets routed again.
route_or_fail -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_limit
set_dont_use $hold_delay_cells
detailed_placement
check_legal_placement $report_dir/route_global_placement.rpt
check_supplies
set overflow [route_or_fail -end_incremental]
estimate_parasitics -global_routing

# Antennas
set antenna_count [check_antennas -report_file $report_dir/route_global_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 20
  check_legal_placement $report_dir/route_global_placement.rpt
  set antenna_count [check_antennas -report_file $report_dir/route_global_antennas.rpt]
}

# Reports
report_wire_length -summary -global_route > $report_dir/route_global_wires.rpt
report_timing_summary $report_dir/route_global_timing.rpt
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 >> $report_dir/route_global_hold.rpt
}
fail_on_unconstrained_loads $report_dir/route_global_check_setup.rpt
set clock_file $report_dir/route_global_clock.rpt
file delete $clock_file
trunk_report func $clock_file
set core_figures [clock_tree_report $core_clock func $clock_file]
sram_clock_report $core_figures $clock_file
stage_figures route_global $report_dir/route_global.rpt [list antennas $antenna_count \
  "adjusted overflow" "$overflow tracks"]

write_stage 9_route_global
write_guides $layout_dir/9_route_global.guide
