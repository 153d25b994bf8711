# Clock trees: core_clk trunk to a tap at the die centre, tree below it, SRAMs above the leaves

source $::env(FLOW_DIR)/scripts/route_common.tcl

load_layout $layout_dir/6_1_spares.odb {func}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set trunk_width [microns [$trunk_master getWidth]]

# Free spots
# A spot is free when a trunk buffer there clears every macro and its halo.
proc free_spot {x y} {
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {$x + $::trunk_width > [microns [$box xMin]] - $::macro_halo
        && $x < [microns [$box xMax]] + $::macro_halo
        && $y + $::row_height > [microns [$box yMin]] - $::macro_halo
        && $y < [microns [$box yMax]] + $::macro_halo} {
      return 0
    }
  }
  return 1
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc row_y {y} {
  expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height) * $::row_height}
}

# Tap
# The die centre lies on a tree bank, so the tap goes to the nearest free
# site in the centre row, which is the channel beside it.
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set tap_y [row_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]]
set tap_x {}
for {set step 0} {$tap_x eq {} && $step * $site_width < $core_x1 - $core_x0} {incr step} {
  foreach x [list [expr {$centre_x + $step * $site_width}] [expr {$centre_x - $step * $site_width}]] {
    if {$tap_x eq {} && $x >= $core_x0 && $x + $trunk_width <= $core_x1 && [free_spot $x $tap_y]} {
      set tap_x $x
    }
  }
}
if {$tap_x eq {}} {
  flow_fail "no free site for the clock tap in the row at y = $tap_y"
}

# Trunk path
# East along the north edge from the clock pin, then south to the tap.
set port [$block findBTerm $clock_port]
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set edge_y [row_y [expr {$core_y1 - $trunk_edge_offset}]]
set pin_x [expr {max($pin_x, $core_x0)}]
set east_leg [expr {abs($tap_x - $pin_x)}]
set trunk_length [expr {$east_leg + $edge_y - $tap_y}]

proc trunk_point {distance} {
  global pin_x tap_x edge_y east_leg
  if {$distance <= $east_leg} {
    return [list [expr {$pin_x + ($tap_x > $pin_x ? $distance : -$distance)}] $edge_y]
  }
  return [list $tap_x [row_y [expr {$edge_y - ($distance - $east_leg)}]]]
}

# Buffers stand evenly along the path. One that falls on a macro slides
# along it to the nearest free spot.
set segments [expr {max(1, int(ceil($trunk_length / $trunk_spacing)))}]
set spots [list [list $pin_x $edge_y]]
for {set i 1} {$i < $segments} {incr i} {
  set distance [expr {$i * $trunk_length / $segments}]
  set spot {}
  for {set shift 0.0} {$spot eq {} && $shift < $trunk_length} {set shift [expr {$shift + $row_height}]} {
    foreach candidate [list [expr {$distance - $shift}] [expr {$distance + $shift}]] {
      if {$spot eq {} && $candidate >= 0 && $candidate <= $trunk_length} {
        lassign [trunk_point $candidate] x y
        if {[free_spot $x $y]} {
          set spot [list $x $y]
        }
      }
    }
  }
  if {$spot eq {}} {
    flow_fail "no free spot for trunk buffer $i"
  }
  lappend spots $spot
}
lappend spots [list $tap_x $tap_y]

set clock_net [$port getNet]

# Trunk buffers
set sinks [$clock_net getITerms]
set upstream $clock_net
set trunk_nets {}
set trunk_insts {}
set index 0
foreach spot $spots {
  set name [expr {$index == [llength $spots] - 1 ? "clk_tap" : "clk_trunk_$index"}]
  set inst [odb::dbInst_create $block $trunk_master ${name}_buf]
  $inst setLocation [dbu [lindex $spot 0]] [dbu [lindex $spot 1]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $upstream
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_insts $inst
  lappend trunk_nets $net
  set upstream $net
  incr index
}
set tap_net $upstream
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
check_supplies

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

# Trunk routing rule
# Double spacing on the trunk layers, and the trunk kept to them. The width
# stays the least: the width tables of M6 and M7 go from 0.032 um straight to
# 0.160 um, and the kit has no via for a wider wire, so the router writes a
# double-width rule as taper. The tap net is short and left to the builder.
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name $trunk_ndr -spacing [list $ndr_layers *2]
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr $trunk_ndr -net [$net getName]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
  set_dont_touch [$net getName]
}

# SRAM clock gates
# Each macro's clock comes from the clock gate in its wrapper. A clock
# buffer is added behind the gate to drive the macro pin, since the gate's
# own output is too weak for it, and both are placed beside the pin. The
# gate's clock input is taken off the tree while the tree is built, so that
# the builder neither balances it nor buffers below it, and is hung on an
# SRAM branch afterwards.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_gates {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
  set iterm [$inst findITerm $sram_clock_pin]
  set gated_net [$iterm getNet]
  set gate [expr {$gated_net eq "NULL" ? "NULL" : [$gated_net getFirstDriverInst]}]
  if {$gate eq "NULL" || ![clock_gate_instance $gate]} {
    flow_fail "[$inst getName] clock pin is not driven by a clock gate"
  }
  if {[$gated_net getITermCount] != 2} {
    flow_fail "the gate of [$inst getName] drives [expr {[$gated_net getITermCount] - 1}] pins, not its macro alone"
  }
  [$gate findITerm CLK] disconnect

  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clk_buf_$index]
  set pin_net [odb::dbNet_create $block sram_clk_$index]
  $pin_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $pin_net
  [$buffer findITerm Y] connect $pin_net
  [$buffer findITerm A] connect $gated_net

  # Beside the pin, outside the halo, on the macro's pin side
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set buffer_width [microns [$sram_buffer_master getWidth]]
  set gate_width [microns [[$gate getMaster] getWidth]]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[microns [$macro_box xMin]] - $macro_halo - $buffer_width}]
    set gate_x [expr {$buffer_x - $gate_width}]
  } else {
    set buffer_x [expr {[microns [$macro_box xMax]] + $macro_halo}]
    set gate_x [expr {$buffer_x + $buffer_width}]
  }
  set y [row_y $pin_y]
  $buffer setLocation [dbu $buffer_x] [dbu $y]
  $buffer setPlacementStatus PLACED
  $gate setLocation [dbu $gate_x] [dbu $y]
  $gate setPlacementStatus PLACED
  lappend sram_gates [list $iterm $gate $buffer]
  incr index
}
check_supplies
detailed_placement

# Tree below the tap
# core_clk is defined at the tap's output while the tree is built, so that
# the builder takes the tap as its root and balances the gated branches
# against the rest. Given the tap net by -clk_nets instead, it builds each
# gate's branch on its own and leaves them unbalanced.
set period [get_property [get_clocks $core_clock] period]
create_clock -name $core_clock -period $period [get_pins [[lindex $trunk_insts end] getName]/Y]
estimate_parasitics -placement
clock_tree_synthesis -max_skew $clock_tree_skew -buf_list $clock_tree_cells
report_cts -out_file $report_dir/cts_builder.rpt

set ::clock_tree_built 1
read_mode_constraints func [dict get $mode_sdcs func]
estimate_parasitics -placement

# SRAM branches
# Every register's clock passes the tap net, so a gate hung on it would slow
# the whole tree by its wire, and the first-level nets arrive too late to
# give the SRAM pins their lead. The gates hang instead on branch buffers
# beside the tap, driven from the tap's input, one for each side of the tap
# on which gates lie. A buffer for each gate loaded the tap's input so much
# that the whole tree came about 40 ps later.
proc iterm_point {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tap_side {x y} {
  set dx [expr {$x - $::tap_x}]
  set dy [expr {$y - $::tap_y}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx < 0 ? "west" : "east"}]
  }
  return [expr {$dy < 0 ? "south" : "north"}]
}

set side_gates [dict create]
foreach entry $sram_gates {
  set gate [lindex $entry 1]
  dict lappend side_gates [tap_side {*}[iterm_point [$gate findITerm CLK]]] $gate
}

set branch_rows {}
for {set step 1} {[llength $branch_rows] < [dict size $side_gates] && $step < 100} {incr step} {
  foreach y [list [expr {$tap_y - $step * $row_height}] [expr {$tap_y + $step * $row_height}]] {
    if {[llength $branch_rows] < [dict size $side_gates] && [free_spot $tap_x $y]} {
      lappend branch_rows $y
    }
  }
}
if {[llength $branch_rows] < [dict size $side_gates]} {
  flow_fail "no free site for [dict size $side_gates] SRAM clock branches beside the tap"
}

# The trunk nets are dont_touch, so the tap's input is opened for the
# branches alone.
set tap_input [[[lindex $trunk_insts end] findITerm A] getNet]
$tap_input setDoNotTouch 0
set branch_insts {}
foreach side [dict keys $side_gates] y $branch_rows {
  set inst [odb::dbInst_create $block $trunk_master sram_branch_${side}_buf]
  $inst setLocation [dbu $tap_x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $tap_input
  set net [odb::dbNet_create $block sram_branch_$side]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach gate [dict get $side_gates $side] {
    [$gate findITerm CLK] connect $net
  }
  lappend branch_insts $inst
}
$tap_input setDoNotTouch 1
detailed_placement
foreach inst $branch_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}

set hang_report {}
foreach entry $sram_gates {
  lassign $entry iterm gate buffer
  lappend hang_report [format "%-52s %-20s %-28s" [[$iterm getInst] getName] [$buffer getName] [[[$gate findITerm CLK] getNet] getName]]
  set_dont_touch [$gate getName]
  set_dont_touch [$buffer getName]
}

# Legal placement
check_legal_placement $report_dir/cts_placement.rpt
check_supplies

# Clock report
estimate_parasitics -placement
set clock_file $report_dir/cts_clock.rpt
set out [open $clock_file w]
puts $out "Trunk: [llength $trunk_insts] buffers ($trunk_cell), [format %.1f $trunk_length] um from the clock pin to the tap at [format {%.2f %.2f} $tap_x $tap_y]"
close $out
trunk_report func $clock_file
set out [open $clock_file a]
puts $out "SRAM clock buffers and the branch nets of their gates' inputs"
puts $out [join $hang_report \n]
puts $out ""
close $out

set core_figures [clock_tree_report $core_clock func $clock_file]
clock_tree_report $apb_clock func $clock_file
set leads [sram_clock_report $core_figures $clock_file]

set failures {}
dict for {scene figures} $core_figures {
  lassign $figures first last mean
  if {$last > $clock_latency_limit} {
    lappend failures [format "insertion delay %.1f ps at %s over %.0f ps" $last $scene $clock_latency_limit]
  }
  if {$last - $first > $clock_skew_limit} {
    lappend failures [format "skew %.1f ps at %s over %.0f ps" [expr {$last - $first}] $scene $clock_skew_limit]
  }
}

# The lead covers the macros' hold time without delay cells on their inputs.
set slow_scene func_slow
set slow_mean [lindex [dict get $core_figures $slow_scene] 2]
foreach pin [sram_clock_pins] {
  set lead [expr {$slow_mean - [clock_arrival $pin $slow_scene]}]
  if {$lead < $sram_clock_lead} {
    lappend failures [format "%s leads the registers by %.1f ps at %s, under %.0f ps" \
      [get_full_name $pin] $lead $slow_scene $sram_clock_lead]
  }
}
if {[llength $failures] > 0} {
  flow_fail [join $failures "; "]
}

# Timing
report_timing_summary $report_dir/cts_timing.rpt
stage_figures cts $report_dir/cts.rpt [list "SRAM lead" [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]]

write_stage 7_cts
