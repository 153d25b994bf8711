# Floorplan: die, macro columns, halos, channel blockages, taps and pins

source $::env(FLOW_DIR)/scripts/common.tcl

read_platform_lefs
read_slow_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints

set block [ord::get_db_block]

# Macros by master and hierarchy
proc find_macros {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

foreach {master_name parents} $macro_hierarchy {
  foreach inst [find_macros $master_name] {
    set name [$inst getName]
    set inside 0
    foreach parent $parents {
      if {[string match "$parent.*" $name] || [string match "$parent/*" $name]} {
        set inside 1
      }
    }
    if {!$inside} {
      flow_fail "$name ($master_name) is not under [join $parents { or }]"
    }
  }
}

proc macro_by_reference {reference} {
  lassign [split $reference :] master_name index
  set instances [find_macros $master_name]
  if {$index >= [llength $instances]} {
    flow_fail "no instance $index of $master_name (found [llength $instances])"
  }
  return [lindex $instances $index]
}

# Core size
# The outline was frozen with the RTL of release 1.0 at 1.6:1 and 48% of
# its synthesized cells and macros, and the tile keeps it. Utilization counts
# synthesized cells and macros over the core, as the placer does, and is
# reported for the netlist at hand.
set macro_area 0.0
set macro_count 0
foreach inst [macro_instances] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr macro_count
}
set cell_area [std_cell_area]
lassign $die_size die_width die_height
set m $core_margin
set core_height [expr {$die_height - 2.0 * $m}]
set core_width [expr {$die_width - 2.0 * $m}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.3f x %.3f um, synthesized cells %.1f um2 and macros %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * $start_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Column widths
set macro_width_total 0.0
set logic_weight_total 0.0
foreach column $floorplan_columns {
  lassign $column kind name
  switch $kind {
    logic {
      set logic_weight_total [expr {$logic_weight_total + [lindex $column 2]}]
    }
    stack {
      set widest 0.0
      foreach reference [lindex $column 4] {
        set master [[macro_by_reference $reference] getMaster]
        set widest [expr {max($widest, [microns [$master getWidth]])}]
      }
      set column_width($name) [expr {$widest + 2.0 * $macro_halo}]
      set macro_width_total [expr {$macro_width_total + $column_width($name)}]
    }
    row {
      set references [lindex $column 4]
      set width [expr {2.0 * $macro_halo + ([llength $references] - 1) * $tree_channel}]
      foreach reference $references {
        set width [expr {$width + [microns [[[macro_by_reference $reference] getMaster] getWidth]]}]
      }
      set column_width($name) $width
      set macro_width_total [expr {$macro_width_total + $width}]
    }
  }
}
set logic_width_total [expr {$core_width - $macro_width_total}]
if {$logic_width_total <= 0} {
  flow_fail "macro columns ($macro_width_total um) do not fit a core of $core_width um"
}
foreach column $floorplan_columns {
  lassign $column kind name weight
  if {$kind eq "logic"} {
    set column_width($name) [expr {$logic_width_total * $weight / $logic_weight_total}]
  }
}

# Macro placement
# x is kept on the site grid and y on the M4 track grid, so the macro pins
# lie on tracks. A stack on the north edge then ends within one track of it.
proc snap {value grid origin} {
  expr {$origin + round(($value - $origin) / $grid) * $grid}
}

proc snap_up {value grid origin} {
  expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc place_macro_at {inst x y orientation} {
  $inst setOrient [dict get {N R0 FN MY} $orientation]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set halo [dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  lappend ::placed_macros $inst
}

set placed_macros {}
set column_report {}
set x $core_x0
foreach column $floorplan_columns {
  lassign $column kind name
  set x_end [expr {$x + $column_width($name)}]
  lappend column_report [format "%-16s %8.2f %8.2f %8.2f" $name [expr {$x - $core_x0}] [expr {$x_end - $core_x0}] $column_width($name)]
  if {$kind ne "logic"} {
    lassign $column kind name orientation edge references
    set heights {}
    foreach reference $references {
      lappend heights [microns [[[macro_by_reference $reference] getMaster] getHeight]]
    }
    # South stacks build up from the core edge, north stacks down from it.
    set y_positions {}
    if {$kind eq "row"} {
      foreach height $heights {
        lappend y_positions [expr {$edge eq "south" ? $core_y0 : [snap_down [expr {$core_y1 - $height}] $macro_y_grid]}]
      }
    } elseif {$edge eq "south"} {
      set y $core_y0
      foreach height $heights {
        lappend y_positions $y
        set y [snap_up [expr {$y + $height + 2.0 * $macro_halo}] $macro_y_grid 0.0]
      }
    } else {
      set top $core_y1
      foreach height [lreverse $heights] {
        set y [snap_down [expr {$top - $height}] $macro_y_grid]
        set y_positions [linsert $y_positions 0 $y]
        set top [expr {$y - 2.0 * $macro_halo}]
      }
    }

    set macro_x [expr {$x + $macro_halo}]
    foreach reference $references y $y_positions {
      set inst [macro_by_reference $reference]
      set width [microns [[$inst getMaster] getWidth]]
      if {$kind eq "row"} {
        set placed_x [snap_up $macro_x $site_width $core_x0]
        place_macro_at $inst $placed_x $y $orientation
        set macro_x [expr {$placed_x + $width + $tree_channel}]
      } else {
        # A stack lines its macros up on their pin side.
        if {$orientation eq "FN"} {
          set macro_x [expr {$x_end - $macro_halo - $width}]
        }
        place_macro_at $inst [snap $macro_x $site_width $core_x0] $y $orientation
      }
    }
  }
  set x $x_end
}

if {[llength $placed_macros] != $macro_count} {
  flow_fail "[llength $placed_macros] of $macro_count macros placed by the column table"
}

# Macro legality
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    flow_fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    flow_fail "$name is off the manufacturing grid"
  }
  if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
    flow_fail "$name has orientation [$inst getOrient]"
  }
  foreach other $placed_macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      flow_fail "$name overlaps [$other getName]"
    }
  }
}

# Channel blockages
# Any gap under the minimum channel, between two macros or between a macro
# and the core edge, is closed to cells. Its rows would be too short to use
# and would only draw cells away from their logic.
proc gap_blockage {x0 y0 x1 y1} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  lappend ::channel_blockages [list $x0 $y0 $x1 $y1]
}

set channel_blockages {}
set limit [expr {$min_channel - 0.001}]
foreach inst $placed_macros {
  set box [$inst getBBox]
  set ax0 [microns [$box xMin]]
  set ay0 [microns [$box yMin]]
  set ax1 [microns [$box xMax]]
  set ay1 [microns [$box yMax]]
  foreach {gap bx0 by0 bx1 by1} [list \
      [expr {$ax0 - $core_x0}] $core_x0 $ay0 $ax0 $ay1 \
      [expr {$core_x1 - $ax1}] $ax1 $ay0 $core_x1 $ay1 \
      [expr {$ay0 - $core_y0}] $ax0 $core_y0 $ax1 $ay0 \
      [expr {$core_y1 - $ay1}] $ax0 $ay1 $ax1 $core_y1] {
    if {$gap > 0 && $gap < $limit} {
      gap_blockage $bx0 $by0 $bx1 $by1
    }
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    set bx0 [microns [$other_box xMin]]
    set by0 [microns [$other_box yMin]]
    set bx1 [microns [$other_box xMax]]
    set by1 [microns [$other_box yMax]]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set gap_x [expr {$bx0 - $ax1}]
    set gap_y [expr {$by0 - $ay1}]
    if {$overlap_y > 0 && $gap_x > 0 && $gap_x < $limit} {
      gap_blockage $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]
    }
    if {$overlap_x > 0 && $gap_y > 0 && $gap_y < $limit} {
      gap_blockage [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0
    }
  }
}

# Rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The tile's pins are fixed since release 1.0: the clock and core reset at
# the northwest corner, where the chip's spine taps the engine row, the page
# input on the west edge, the tokens on the east edge, and the register and
# test ports on the south edge. Each is placed where the table puts it, and
# the table must name every signal port once. The corner pins are fixed, as
# in the releases before.
set table_ports {}
set in [open $pin_table]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    flow_fail "$pin_table: line not read: $line"
  }
  lassign $line port layer x y width height
  if {[llength [get_ports -quiet $port]] != 1} {
    flow_fail "$pin_table: no port $port"
  }
  set status [expr {$port in $north_corner_ports ? {} : {-placed_status}}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$status
  lappend table_ports $port
}
close $in
set missing {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni $table_ports} {
    lappend missing [get_full_name $port]
  }
}
if {[llength $missing] > 0 || [llength $table_ports] != [llength [lsort -unique $table_ports]]} {
  flow_fail "$pin_table: [llength $missing] ports not placed ([lrange $missing 0 9]), or a port placed twice"
}

# Report
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set out [open $report_dir/floorplan.rpt w]
puts $out [format "die            %.3f x %.3f um (aspect %.4f)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $out [format "core           %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $out [format "cells          %.1f um2 (synthesized, before taps)" $cell_area]
puts $out [format "macros         %d, %.1f um2" $macro_count $macro_area]
puts $out [format "utilization    %.2f %%" [expr {100.0 * $utilization}]]
puts $out "\ncolumn               from       to    width"
puts $out [join $column_report \n]
puts $out "\nmacro                                          orient        x        y"
foreach inst $placed_macros {
  set box [$inst getBBox]
  puts $out [format "%-46s %-5s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts $out "\nchannel blockages"
foreach rect $channel_blockages {
  puts $out [format "  %8.3f %8.3f %8.3f %8.3f" {*}$rect]
}
close $out
puts [exec cat $report_dir/floorplan.rpt]

write_stage 1_floorplan
