# Spare cell groups on a grid over the standard-cell area

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $layout_dir/6_place_detail.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# Keep-outs
# Macros with their halos, the placement blockages of narrow channels, and a
# pin field around every signal pin, where the port registers and buffers sit.
set keepouts {}
set halo [dbu $macro_halo]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set field [dbu $spare_pin_field]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keepouts [list [expr {[$box xMin] - $field}] [expr {[$box yMin] - $field}] \
        [expr {[$box xMax] + $field}] [expr {[$box yMax] + $field}]]
    }
  }
}

proc in_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

# Rows and what already stands in them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] \
    [expr {[$box yMax] - [$box yMin]}]]
}
set rows [lsort -integer -index 0 $rows]
set busy_in_row {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend busy_in_row [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_spans {row_y row_x0 row_x1 height} {
  global busy_in_row
  set spans {}
  set x $row_x0
  set busy [expr {[dict exists $busy_in_row $row_y] ? [dict get $busy_in_row $row_y] : {}}]
  foreach span [lsort -integer -index 0 $busy] {
    lassign $span x0 x1
    if {$x0 > $x} {
      lappend spans [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$row_x1 > $x} {
    lappend spans [list $x $row_x1]
  }
  return $spans
}

# The free site nearest to a target, for a cell of the given width
proc nearest_site {target_x target_y width} {
  global rows spare_search_rows
  set best {}
  set row_pitch [lindex $rows 0 5]
  foreach segment $rows {
    lassign $segment row_y row_x0 row_x1 site orient height
    set dy [expr {abs($row_y - $target_y)}]
    if {$dy > $spare_search_rows * $row_pitch || ($best ne {} && $dy >= [lindex $best 0])} {
      continue
    }
    foreach span [free_spans $row_y $row_x0 $row_x1 $height] {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      # Nearest site to the target inside the span, rounded towards the
      # span's middle, so that a span that just fits keeps its last site.
      set x [expr {min(max($target_x, $x0), $x1 - $width)}]
      set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
      if {$x + $width > $x1} {
        set x [expr {$row_x0 + (($x1 - $width - $row_x0) / $site) * $site}]
      }
      if {$x < $x0 || [in_keepout $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
        continue
      }
      set cost [expr {abs($x - $target_x) + $dy}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $x $orient]
      }
    }
  }
  return $best
}

# Group targets
# A grid point that falls on a keep-out moves to the nearest free site, and
# is dropped when that site lies within half a pitch of a group already set.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil([microns [expr {$core_x1 - $core_x0}]] / $pitch_x))}]
set grid_rows [expr {int(ceil([microns [expr {$core_y1 - $core_y0}]] / $pitch_y))}]
set step_x [expr {($core_x1 - $core_x0) / double($columns)}]
set step_y [expr {($core_y1 - $core_y0) / double($grid_rows)}]
set targets {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round($core_x0 + ($i + 0.5) * $step_x)}]
    set y [expr {round($core_y0 + ($j + 0.5) * $step_y)}]
    set site [nearest_site $x $y [dbu 1.0]]
    if {$site eq {}} {
      continue
    }
    lassign $site cost site_y site_x
    set crowded 0
    foreach target $targets {
      if {hypot([lindex $target 0] - $site_x, [lindex $target 1] - $site_y) < [dbu [expr {min($pitch_x, $pitch_y) / 2.0}]]} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend targets [list $site_x $site_y]
    }
  }
}

# Cells still out of reach
# Where the grid leaves a placed cell further than the reach less a margin
# from every target (along an edge beside a macro, for instance), the free
# site nearest to that cell becomes a target as well. Repair and the clock
# tree add cells later, but only beside ones that are already placed.
set margin_reach [dbu [expr {$spare_reach - $spare_reach_margin}]]
proc nearest_target {x y} {
  set best {}
  foreach target $::targets {
    set distance [expr {hypot([lindex $target 0] - $x, [lindex $target 1] - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set grid_targets [llength $targets]
set cell_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cell_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $cell_centres]] {
  lassign $centre x y
  if {[nearest_target $x $y] <= $margin_reach} {
    continue
  }
  set site [nearest_site $x $y [dbu 1.0]]
  if {$site eq {}} {
    flow_fail "no free site for a spare group near the cell at ([microns $x], [microns $y])"
  }
  lappend targets [list [lindex $site 2] [lindex $site 1]]
}

# Groups
# Each cell takes the free site nearest to its group's target, widest first,
# so a group packs into a few neighbouring rows. Every input goes to the
# group's tie cell. The flop is clocked from the core clock port, so the
# tree builder gives it a leaf, and stays off the scan chains.
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set members {}
foreach {master_name role} $spare_group {
  lappend members [list [[ord::get_db] findMaster $master_name] $role]
}
set by_width [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $members]

set group_index 0
set spare_cells 0
set spare_area 0.0
foreach target $targets {
  lassign $target target_x target_y
  set insts {}
  foreach member $by_width {
    lassign $member master role
    set width [$master getWidth]
    set site [nearest_site $target_x $target_y $width]
    if {$site eq {}} {
      flow_fail "no room for spare $role of group $group_index near ([microns $target_x], [microns $target_y])"
    }
    lassign $site cost row_y x orient
    set inst [odb::dbInst_create $block $master ${spare_prefix}_${group_index}_$role]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend busy_in_row $row_y [list $x [expr {$x + $width}]]
    dict set insts $role $inst
    incr spare_cells
    set spare_area [expr {$spare_area + [microns $width] * [microns [$master getHeight]]}]
  }
  set tie_net [odb::dbNet_create $block ${spare_prefix}_${group_index}_tie_lo]
  [[dict get $insts tie] findITerm L] connect $tie_net
  dict for {role inst} $insts {
    if {$role eq "tie"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {$role eq "flop"} {
      continue
    }
    $inst setDoNotTouch 1
  }
  [dict get $insts tie] setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr group_index
}

connect_supplies
set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  flow_fail "[llength $missing] supply pins unconnected, such as [lrange $missing 0 4]"
}
if {[catch {check_placement -verbose -report_file_name $report_dir/spares_placement.rpt} message]} {
  flow_fail "check_placement: $message"
}

# Report
set cell_area [std_cell_area]
set out [open $report_dir/spares.rpt w]
puts $out "groups         $group_index ($grid_targets from the grid)"
puts $out "spare cells    $spare_cells"
puts $out [format "spare area     %.1f um2, %.2f %% of the standard-cell area" $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
puts $out "\ngroup  x (um)   y (um)"
set index 0
foreach target $targets {
  puts $out [format "%5d %8.2f %8.2f" $index [microns [lindex $target 0]] [microns [lindex $target 1]]]
  incr index
}
close $out
puts [exec head -3 $report_dir/spares.rpt]

write_stage 6_1_spares
write_verilog $layout_dir/6_1_spares.v
