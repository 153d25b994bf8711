# Worst setup path of each path class at the slow corner in func

source $::env(FLOW_DIR)/scripts/route_common.tcl

set stage $::env(CLASS_STAGE)
set ::clock_tree_built [expr {$stage ni {4_place_global 5_scan_stitch 6_place_detail 6_1_spares}}]
load_layout $layout_dir/$stage.odb {func}
set scene func_slow

# Parasitics as the stage has them
# Placed stages take the placement estimate and globally routed ones the
# route estimate. Detailed-routed stages are extracted with the kit's rules.
set routed [expr {$stage ni {4_place_global 5_scan_stitch 6_place_detail 6_1_spares 7_cts 8_cts_repair}}]
if {$stage eq "9_route_global"} {
  read_guides $layout_dir/9_route_global.guide
  estimate_parasitics -global_routing
} elseif {$routed} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Endpoints by kind
set registers [all_registers -cells]
set core_registers [all_registers -cells -clock core_clk]
set apb_registers [all_registers -cells -clock apb_clk]
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set walker_registers [get_cells -quiet -filter "is_sequential == true" $walker_hierarchy.*]
set price_registers [get_cells -quiet -filter "is_sequential == true" u_price_engine.*]
set lane_registers [get_cells -quiet -filter "is_sequential == true" u_price_engine.g_lane*]
set recurrence_registers {}
foreach cell $price_registers {
  if {![string match "u_price_engine.g_lane*" [get_full_name $cell]]} {
    lappend recurrence_registers $cell
  }
}
set scan_inputs [get_pins -quiet -of_objects $registers -filter "direction == input && name == SI"]
if {[llength $macros] != 13 || [llength $walker_registers] == 0 || [llength $lane_registers] == 0
    || [llength $recurrence_registers] == 0} {
  flow_fail "classes not found: [llength $macros] macros, [llength $walker_registers] walker and\
    [llength $price_registers] price registers"
}

set classes [list \
  "macro to register" [list -from $macros -to $registers] \
  "register to macro" [list -from $registers -to $macros] \
  "walker loop" [list -from $walker_registers -to $walker_registers] \
  "price lanes" [list -from $price_registers -to $lane_registers] \
  "price recurrence" [list -from $price_registers -to $recurrence_registers] \
  "page input ports" [list -from [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]] \
  "page ready output" [list -to [get_ports s_axis_tready]] \
  "token output ports" [list -to [get_ports {m_tok_data* m_tok_keep* m_tok_last m_tok_valid}]] \
  "token ready input" [list -from [get_ports m_tok_ready]] \
  "register port inputs" [list -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]] \
  "register port outputs" [list -to [get_ports {apb_prdata* apb_pready apb_pslverr}]] \
  "core_clk registers" [list -from $core_registers -to $core_registers] \
  "crossings to core_clk" [list -from $apb_registers -to $core_registers] \
  "crossings to apb_clk" [list -from $core_registers -to $apb_registers] \
  "resets" [list -from [get_ports {rst_n presetn}]] \
  "scan chain hops" [list -to $scan_inputs] \
  "scan ports" [list -through [get_ports {scan_in* scan_out*}]] \
  "any path" {}]

set summary {}
set details {}
foreach {class options} $classes {
  tee -quiet -variable text [concat [list report_checks -path_delay max -scene $scene -sort_by_slack -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1] $options]
  set slack "none"
  set endpoint "-"
  regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack
  regexp {Endpoint: (\S+)} $text -> endpoint
  lappend summary [format "%-26s %10s  %s" $class $slack $endpoint]
  append details "\n==== $class\n$text"
}

set out [open $report_dir/${stage}_classes.rpt w]
puts $out "stage $stage, scene $scene, parasitics [expr {$stage eq {9_route_global} ? {from the routes} : ($routed ? {extracted} : {from placement})}]"
puts $out [format "%-26s %10s  %s" "class" "slack (ps)" "endpoint"]
puts $out [join $summary \n]
puts $out $details
close $out
puts [join $summary \n]
