# Detailed route, antennas, fill, supplies, extracted timing

source $::env(FLOW_DIR)/scripts/route_common.tcl

set ::clock_tree_built 1
load_layout $layout_dir/9_route_global.odb {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers

set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  read_guides $layout_dir/9_route_global.guide
}

# Route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_detail_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1

# Antennas
set antenna_count [check_antennas -report_file $report_dir/route_detail_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $report_dir/route_detail_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -or_seed $route_seed -verbose 1
  set antenna_count [check_antennas -report_file $report_dir/route_detail_antennas.rpt]
}

# Fill and supplies
filler_placement $fill_cells
check_legal_placement $report_dir/route_detail_placement.rpt
check_supplies

# Checks
detailed_route -check_only -output_drc $report_dir/route_detail_drc.rpt -verbose 0
set route_violations [detailed_route_num_drvs]
set signoff_markers [drc_markers $report_dir/route_detail_drc_signoff.rpt]
set wiring_faults [check_wiring]
set routed [design_is_routed]

# The database and DEF go out before extraction, which drops the router's
# patches.
write_stage 10_route_detail
write_verilog -remove_cells $fill_cells $layout_dir/10_route_detail.v

# Timing on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_wire_length -summary -detailed_route > $report_dir/route_detail_wires.rpt
report_timing_summary $report_dir/route_detail_timing.rpt
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 >> $report_dir/route_detail_hold.rpt
}
fail_on_unconstrained_loads $report_dir/route_detail_check_setup.rpt
set clock_file $report_dir/route_detail_clock.rpt
file delete $clock_file
trunk_report func $clock_file
set core_figures [clock_tree_report $core_clock func $clock_file]
sram_clock_report $core_figures $clock_file
stage_figures route_detail $report_dir/route_detail.rpt [list \
  "router markers" $route_violations "check_drc" $signoff_markers \
  "wiring faults" $wiring_faults routed $routed antennas $antenna_count]

if {!$routed || $route_violations > 0 || $signoff_markers > 0 || $antenna_count > 0} {
  flow_fail "routing not clean: routed $routed, $route_violations router markers,\
    $signoff_markers check_drc markers, $antenna_count antenna faults"
}
