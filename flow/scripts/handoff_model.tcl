# Liberty timing model of the final layout at one corner

source $::env(FLOW_DIR)/scripts/handoff_common.tcl

load_corner $layout_dir/final.odb $::env(HANDOFF_SPEF)
corner_scenes [dict create func $::env(HANDOFF_SDC)]

# Parasitics check
set bare [unannotated_loaded_drivers]
if {[llength $bare] > 0} {
  flow_fail "[llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Model
set libs [dict get $handoff_corner_libs $corner]
set model $handoff_dir/${design_top}_$corner.lib
write_timing_model -scene func_$corner -library_name ${design_top}_$corner -cell_name $design_top $model

# The model's header carries the nominal conditions of the last library read,
# here a typical SRAM view (0.7 V, 25 C). They are set to those of the
# corner's cells, so that the top does not scale the model to another voltage.
foreach name {nom_process nom_temperature nom_voltage} {
  dict set nominal $name [library_nominal [lindex $libs 0] $name]
}
set channel [open $model]
set text [read $channel]
close $channel
foreach name {nom_process nom_temperature nom_voltage} {
  if {![regsub "\\m$name : \[^;\]+;" $text "$name : [dict get $nominal $name];" text]} {
    flow_fail "no $name in $model"
  }
}
regsub {voltage_map\("VDD", [^)]+\)} $text "voltage_map(\"VDD\", [dict get $nominal nom_voltage])" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "model [file tail $model] at [dict get $nominal nom_voltage] V, [dict get $nominal nom_temperature] C"
