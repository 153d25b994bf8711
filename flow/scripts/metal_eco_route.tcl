# Routing of the ECO's changed nets alone, in a session of its own
# Every other net becomes a special net whose wires stand as they are, so the
# router can neither move nor reroute them, and the changed nets are routed
# on the layers below the frozen ones.

source $::env(FLOW_DIR)/scripts/common.tcl

read_platform_lefs
read_def $layout_dir/12_metal_eco_patched.def
set block [ord::get_db_block]

set changed {}
set in [open $layout_dir/12_metal_eco_nets.txt r]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# Held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special_wire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets $held, changed nets [dict size $changed]"

# Route
set_routing_layers -signal $eco_signal_layers
global_route -verbose
lassign [split $eco_signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/metal_eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $report_dir/metal_eco_antennas.rpt]

set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "router markers $markers, antenna faults $antennas, unrouted [llength $unrouted]"
if {$markers > 0 || $antennas > 0 || [llength $unrouted] > 0} {
  flow_fail "ECO routing not clean: $markers router markers, $antennas antenna faults, unrouted: $unrouted"
}

write_def $layout_dir/12_metal_eco_routed.def
