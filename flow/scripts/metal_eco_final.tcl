# Database of the metal-only ECO from the spliced DEF, with the timing of
# the new paths on extracted wires

source $::env(FLOW_DIR)/scripts/route_common.tcl

read_corner_libraries
read_platform_lefs
read_def $layout_dir/12_metal_eco_spliced.def
write_db $layout_dir/12_metal_eco.odb
write_def $layout_dir/12_metal_eco.def
write_verilog -remove_cells $fill_cells $layout_dir/12_metal_eco.v

# Checks of the router
set markers [drc_markers $report_dir/metal_eco_drc.rpt]
set antennas [check_antennas -report_file $report_dir/metal_eco_antennas.rpt]
set wiring_faults [check_wiring]

# Timing
set ::clock_tree_built 1
read_modes {func shift}
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set eco_nets [lmap net [$block getNets] {
  expr {[string match eco_* [$net getName]] ? [$net getName] : [continue]}
}]
set out [open $report_dir/metal_eco_paths.rpt w]
close $out
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay -scene $scene \
      -through [get_nets $eco_nets] -group_path_count 3 -digits 1 -fields {slew capacitance}]
    set out [open $report_dir/metal_eco_paths.rpt a]
    puts $out "# $scene $delay\n$text"
    close $out
  }
}
report_timing_summary $report_dir/metal_eco_timing.rpt
fail_on_unconstrained_loads $report_dir/metal_eco_check_setup.rpt
stage_figures metal_eco $report_dir/metal_eco.rpt [list "new nets" [llength $eco_nets] \
  "check_drc" $markers antennas $antennas "wiring faults" $wiring_faults]
if {$markers > 0 || $antennas > 0 || $wiring_faults > 0} {
  flow_fail "ECO layout not clean: $markers check_drc markers, $antennas antenna faults, $wiring_faults wiring faults"
}
