# Timing reports of the final layout at one corner, every mode

source $::env(FLOW_DIR)/scripts/handoff_common.tcl

load_corner $layout_dir/final.odb $::env(HANDOFF_SPEF)
set modes $::env(HANDOFF_MODES)
corner_scenes [dict filter $mode_sdcs key {*}$modes]

set bare [unannotated_loaded_drivers]
if {[llength $bare] > 0} {
  flow_fail "[llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
}

set report_dir $handoff_dir/reports
file mkdir $report_dir
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set register_data [all_registers -data_pins]
set register_clocks [all_registers -clock_pins]

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner
  set file $report_dir/timing_${mode}_$corner.rpt
  set out [open $file w]
  puts $out "mode $mode, corner $corner, parasitics [file tail $::env(HANDOFF_SPEF)] (sign-off's extraction of this layout)"
  puts $out ""

  # Summary
  puts $out [format "%-10s %12s %12s %12s %12s" check "worst (ps)" "total (ps)" endpoints failing]
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side -scene $scene]
    set total [sta::total_negative_slack -$side -scene $scene]
    tee -quiet -variable ends [list report_checks -scene $scene -path_delay $side -format end \
      -group_path_count 100000 -endpoint_path_count 1 -digits 1]
    set count [regexp -all -line {\((MET|VIOLATED)\)} $ends]
    set failing [regexp -all -line {\(VIOLATED\)} $ends]
    puts $out [format "%-10s %12.1f %12.1f %12d %12d" $check $worst $total $count $failing]
  }
  close $out

  # Worst paths of every group
  foreach side {max min} {
    append_text $file "\n==== worst paths, [expr {$side eq "max" ? "setup" : "hold"}]"
    report_checks -scene $scene -path_delay $side -group_path_count $handoff_path_count \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $file
  }

  # Port paths
  foreach {label options} [list \
    "inputs to registers" [list -from $inputs -to $register_data] \
    "registers to outputs" [list -from $register_clocks -to $outputs] \
    "inputs to outputs" [list -from $inputs -to $outputs]] {
    foreach side {max min} {
      append_text $file "\n==== $label, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -scene $scene -path_delay $side {*}$options -group_path_count $handoff_path_count \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $file
    }
  }
  foreach side {max min} {
    append_text $file "\n==== every output, [expr {$side eq "max" ? "setup" : "hold"}]"
    report_checks -scene $scene -path_delay $side -to $outputs -group_path_count [llength $outputs] \
      -endpoint_path_count 1 -format end -digits 1 >> $file
  }
  puts "wrote [string map [list [pwd]/ {}] $file]"
}
