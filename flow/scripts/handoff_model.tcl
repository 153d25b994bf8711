# Liberty timing model of the final layout at one corner

source $::env(FLOW_DIR)/scripts/route_common.tcl

# Only this corner is loaded. With both corners in one session the fast model
# took the slow corner's minimum period of both clocks.
set corner $::env(HANDOFF_CORNER)
set libs [dict get $corner_libs $corner]
set corner_libs [dict create $corner $libs]
set ::clock_tree_built 1
read_corner_libraries
read_db $layout_dir/final.odb

# Parasitics ahead of the constraints, so that the port budgets count from
# the extracted clock arrival as in sign-off
read_spef -name $corner $::env(HANDOFF_SPEF)
set_mode func
define_scene func_$corner -mode func -liberty $libs -spef $corner
read_mode_constraints func $::env(HANDOFF_SDC)

# Parasitics check
# A driver whose net has no load has no wire either, so it stays unannotated
# and is left out here.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq {}} {
    set driver [get_ports -quiet $name]
  }
  if {$driver ne {} && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  flow_fail "[llength $bare] loaded drivers without parasitics, such as [lrange $bare 0 4]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Model
set model $::env(HANDOFF_DIR)/${design_top}_$corner.lib
write_timing_model -scene func_$corner -library_name ${design_top}_$corner -cell_name $design_top $model

# The model's header carries the nominal conditions of the last library read,
# here a typical SRAM view (0.7 V, 25 C). They are set to those of the
# corner's cells, so that the top does not scale the model to another voltage.
set channel [open [lindex $libs 0] rb]
if {[string match *.gz [lindex $libs 0]]} {
  zlib push gunzip $channel
}
set header [read $channel 20000]
close $channel
foreach name {nom_process nom_temperature nom_voltage} {
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)" $header -> value]} {
    flow_fail "no $name in [lindex $libs 0]"
  }
  dict set nominal $name $value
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
puts "model $model at [dict get $nominal nom_voltage] V, [dict get $nominal nom_temperature] C"
