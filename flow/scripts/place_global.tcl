# Global placement, then timing at the slow corner with the real clock

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $layout_dir/3_scan_swap.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density \
  -random_seed $place_seed

estimate_parasitics -placement

# Timing
report_timing_summary $report_dir/place_global_timing.rpt
fail_on_unconstrained $report_dir/place_global_check_setup.rpt
report_walker_legs $report_dir/place_global_walker.rpt

write_stage 4_place_global
write_verilog $layout_dir/4_place_global.v
