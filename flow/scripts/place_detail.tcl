# Repair and detailed placement

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $layout_dir/5_scan_stitch.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair
# scan_en reaches every flop, but the functional constraints hold it at 0
# and repair leaves constant nets alone. It is freed while the nets over the
# slew, load and fanout limits are buffered, so that it gets its tree too.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout $tie_high_cell/H

# Legal placement
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $report_dir/place_detail_placement.rpt} message]} {
  flow_fail "check_placement: $message"
}

# Supplies of the cells added since the grid
connect_supplies
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  flow_fail "[llength $missing] supply pins unconnected, such as [lrange $missing 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/place_detail_grid_$net.rpt} message]} {
    flow_fail "check_power_grid $net: $message"
  }
}

# Timing
estimate_parasitics -placement
report_timing_summary $report_dir/place_detail_timing.rpt
fail_on_unconstrained $report_dir/place_detail_check_setup.rpt
report_walker_legs $report_dir/place_detail_walker.rpt

# Size and Vt mix
set block [ord::get_db_block]
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  incr instances
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area [std_cell_area]
set macro_area 0.0
foreach inst [macro_instances] {
  set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set out [open $report_dir/place_detail.rpt w]
puts $out "instances      $instances"
puts $out [format "cell area      %.1f um2 (taps and scan included)" $cell_area]
puts $out [format "utilization    %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "SLVT           %d instances, %.1f %%" $slvt [expr {100.0 * $slvt / $instances}]]
puts $out "worst slack    [format %.1f [sta::worst_slack -max]] ps"
puts $out "total negative [format %.1f [sta::total_negative_slack -max]] ps"
close $out
puts [exec cat $report_dir/place_detail.rpt]

write_stage 6_place_detail
write_verilog $layout_dir/6_place_detail.v
