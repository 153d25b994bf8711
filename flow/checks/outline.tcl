# Outline: die and core, aspect ratio and utilization at the floorplan

source $::env(FLOW_DIR)/checks/common.tcl

set block [load_design outline [input_file outline CHECK_FLOORPLAN_DB]]
set final_def [input_file outline CHECK_DEF]
set aspect_tolerance 0.01
set utilization_tolerance 0.01

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {$die_height <= 0 || $core_height <= 0} {
  check_fail outline "empty die or core"
}
set failures {}

# Shape
set die_corners [llength [lsort -unique [[$block getDieAreaPolygon] getPoints]]]
if {$die_corners != 4} {
  lappend failures "die has $die_corners corners"
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
  lappend failures "core reaches outside the die"
}
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $die_aspect) > $aspect_tolerance * $die_aspect} {
  lappend failures [format "die aspect %.4f, target %.2f" $aspect $die_aspect]
}

# Utilization: synthesized cells and macros over the core. Taps, fill and
# decap are not counted, since the core was sized before they went in.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] ni $physical_types} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$cell_count == 0} {
  check_fail outline "no standard cell in $::env(CHECK_FLOORPLAN_DB)"
}
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
  lappend failures [format "utilization %.2f %%, target %.0f %%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# The final layout keeps the floorplan's die
set channel [open $final_def r]
set header [read $channel 200000]
close $channel
if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $header -> final_units]
    || ![regexp {DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);} $header -> final_points]} {
  check_fail outline "no UNITS or DIEAREA in $final_def"
}
set coordinates [regexp -all -inline -- {-?\d+} $final_points]
set final_x {}
set final_y {}
foreach {x y} $coordinates {
  lappend final_x [expr {double($x) / $final_units}]
  lappend final_y [expr {double($y) / $final_units}]
}
set final_die [list [tcl::mathfunc::min {*}$final_x] [tcl::mathfunc::min {*}$final_y] \
  [tcl::mathfunc::max {*}$final_x] [tcl::mathfunc::max {*}$final_y]]
set floorplan_die [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach final_value $final_die floorplan_value $floorplan_die {
  if {abs($final_value - $floorplan_value) > 0.0005} {
    lappend failures "final die ([join $final_die { }]) differs from the floorplan's ([join $floorplan_die { }])"
    break
  }
}
if {[llength $coordinates] > 4 && [llength $coordinates] != 8} {
  lappend failures "final die is not a rectangle"
}

puts [format "%-12s %10s %10s %10s" item width height "w / h"]
puts [format "%-12s %10.3f %10.3f %10.4f" die $die_width $die_height $aspect]
puts [format "%-12s %10.3f %10.3f %10.4f" core $core_width $core_height [expr {$core_width / $core_height}]]
puts [format "core margins %.3f %.3f %.3f %.3f um (west, south, east, north)" \
  [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
puts [format "cells %d, %.1f um2; macros %d, %.1f um2; core %.1f um2; utilization %.2f %%" \
  $cell_count $cell_area $macro_count $macro_area $core_area [expr {100 * $utilization}]]
puts "final die [join $final_die { }] um"

if {[llength $failures] > 0} {
  check_fail outline [join $failures {; }]
}
puts [format "PASS outline: die %.3f x %.3f um, aspect %.4f, utilization %.2f %% at the floorplan" \
  $die_width $die_height $aspect [expr {100 * $utilization}]]
