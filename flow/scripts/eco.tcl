# ECO on the routed database: the last slew, setup and hold misses, repaired and routed in place

source $::env(FLOW_DIR)/scripts/route_common.tcl

set ::clock_tree_built 1
load_layout $layout_dir/10_route_detail.odb {func shift}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Parasitics
# Extracted here from the routed wires with the kit's rules, so that the
# stage depends on committed files alone. The global-route estimate that the
# earlier repairs saw gives long nets less slew than the routed wires have.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
set spef_source "extracted"
stage_figures eco_start $report_dir/eco_start.rpt [list parasitics $spef_source]

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_test_nets {func shift}
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
set_dont_use $hold_delay_cells

# Ports behind delay cells
# Hold repair can end an output's path in a delay cell, whose delay bends
# with its load, and the tile's timing model of that port then strays from
# the layout between its load points (2.3 ps on scan_out[2] in run r14). Such
# a port gets a buffer of its own after the delay cells.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $hold_delay_cells} {
      set name [string map {[ _ ] {}} [$bterm getName]]
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -buffer_name ${name}_port_buffer -net_name ${name}_port_net
    }
  }
}

# Legal placement
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal_placement $report_dir/eco_placement.rpt

# Wires of the nets whose pins changed or moved go, and are routed again.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed_insts $inst
  }
}
set changed_nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[catch {global_route -end_incremental} message]} {
  flow_fail "incremental global route: $message"
}

# Route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1
set antenna_count [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antenna_count > 0} {
  repair_antennas -ratio_margin 20
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -or_seed $route_seed -verbose 1
  set antenna_count [check_antennas -report_file $report_dir/eco_antennas.rpt]
}

# Fill and supplies
filler_placement $fill_cells
check_legal_placement $report_dir/eco_placement.rpt
check_supplies

# Checks
detailed_route -check_only -output_drc $report_dir/eco_drc.rpt -verbose 0
set route_violations [detailed_route_num_drvs]
set signoff_markers [drc_markers $report_dir/eco_drc_signoff.rpt]
set wiring_faults [check_wiring]
set routed [design_is_routed]

write_stage 11_eco
write_verilog -remove_cells $fill_cells $layout_dir/11_eco.v

# Timing on extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
report_timing_summary $report_dir/eco_timing.rpt
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 >> $report_dir/eco_hold.rpt
}
fail_on_unconstrained_loads $report_dir/eco_check_setup.rpt
stage_figures eco $report_dir/eco.rpt [list \
  "changed cells" [llength $changed_insts] "rerouted nets" [llength $changed_nets] \
  "router markers" $route_violations "check_drc" $signoff_markers "wiring faults" $wiring_faults \
  routed $routed antennas $antenna_count]

if {!$routed || $route_violations > 0 || $signoff_markers > 0 || $antenna_count > 0} {
  flow_fail "routing not clean after the ECO: routed $routed, $route_violations router markers,\
    $signoff_markers check_drc markers, $antenna_count antenna faults"
}
