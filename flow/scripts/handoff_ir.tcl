# Static drop of the final layout on each rail, fed at the bump points

source $::env(FLOW_DIR)/scripts/handoff_common.tcl

load_corner $layout_dir/final.odb $::env(HANDOFF_SPEF)
corner_scenes [dict create $handoff_ir_mode [dict get $mode_sdcs $handoff_ir_mode]]
set scene ${handoff_ir_mode}_$corner

# Bump points from the sign-off configuration, a list of [layer, x, y] for
# each rail
set channel [open $::env(HANDOFF_POWER_SOURCES)]
set points {}
set rail {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> rail]} {
    continue
  }
  if {[regexp {^\s*\]} $line]} {
    set rail {}
  } elseif {$rail ne {} && [regexp {^\s*\[\s*"(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
    if {$layer ne $top_routing_layer} {
      flow_fail "$rail point ($x, $y) on $layer, not on $top_routing_layer"
    }
    dict lappend points $rail [list $x $y]
  } elseif {$rail ne {} && [string trim $line] ne {}} {
    flow_fail "unread line in $::env(HANDOFF_POWER_SOURCES): $line"
  }
}
close $channel
set rails $::env(HANDOFF_RAILS)
foreach rail $rails {
  if {![dict exists $points $rail]} {
    flow_fail "no $rail points in $::env(HANDOFF_POWER_SOURCES)"
  }
}

# Macro power
set macro_total 0.0
foreach inst [macro_instances] {
  set master [[$inst getMaster] getName]
  if {![dict exists $handoff_macro_power $master]} {
    flow_fail "no power estimate for $master"
  }
  set power [dict get $handoff_macro_power $master]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set macro_total [expr {$macro_total + $power}]
}

# Supply voltage of the corner's cells
set voltage [library_nominal [lindex [dict get $handoff_corner_libs $corner] 0] nom_voltage]
set rail_volts {}
foreach rail $rails {
  set net [[ord::get_db_block] findNet $rail]
  if {$net eq "NULL"} {
    flow_fail "no supply net $rail"
  }
  dict set rail_volts $rail [expr {[$net getSigType] eq "POWER" ? $voltage : 0.0}]
  set_pdnsim_net_voltage -net $rail -voltage [dict get $rail_volts $rail]
}

set work_dir $::env(HANDOFF_WORK_DIR)
set report_dir $handoff_dir/reports
file mkdir $work_dir $report_dir
set_power_activity -input -activity $handoff_input_activity
tee -quiet -variable cell_power [list report_power -scene $scene -digits 3]

foreach rail $rails {
  set volts [dict get $rail_volts $rail]
  set sources $work_dir/sources_$rail.csv
  set out [open $sources w]
  foreach point [dict get $points $rail] {
    puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$point $handoff_source_size $volts]
  }
  close $out

  tee -quiet -variable analysis [list analyze_power_grid -net $rail -corner $scene -vsrc $sources \
    -voltage_file $report_dir/ir_$rail.voltage.csv -error_file $report_dir/ir_$rail.errors.rpt]
  if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $analysis -> worst]
      || ![regexp {Average IR drop\s*:\s*([-0-9.eE+]+)} $analysis -> average]
      || ![regexp {Total power\s*:\s*([-0-9.eE+]+)} $analysis -> total]} {
    puts $analysis
    flow_fail "no drop reported on $rail"
  }
  set percent [expr {100.0 * $worst / $voltage}]
  set file $report_dir/ir_$rail.rpt
  set out [open $file w]
  puts $out [format "%-28s %s" rail $rail]
  puts $out [format "%-28s %s, %s mode, %.3f V" corner $corner $handoff_ir_mode $voltage]
  puts $out [format "%-28s %d on %s, %.3f um each, from %s" sources [llength [dict get $points $rail]] \
    $top_routing_layer $handoff_source_size [file tail $::env(HANDOFF_POWER_SOURCES)]]
  puts $out [format "%-28s %.2f mW" "total power" [expr {$total * 1e3}]]
  puts $out [format "%-28s %.2f mW (estimate)" "macro power" [expr {$macro_total * 1e3}]]
  puts $out [format "%-28s %.2f mV" "worst drop" [expr {$worst * 1e3}]]
  puts $out [format "%-28s %.2f mV" "average drop" [expr {$average * 1e3}]]
  puts $out [format "%-28s %.2f %% (the specification allows %.1f %% at the workload's power)" \
    "worst drop of the supply" $percent $handoff_ir_limit_pct]
  puts $out "\nPower of the timer, every input at $handoff_input_activity toggles a clock cycle. The drop takes\nthe macros at their estimate in place of the Macro row.\n$cell_power"
  puts $out "\n$analysis"
  close $out
  puts [format "%s: worst drop %.2f mV, %.2f %% of %.3f V" $rail [expr {$worst * 1e3}] $percent $voltage]
}
