# Spare cell groups: complete, tied where unused, clear of the macro halos,
# and within reach of every standard cell

source $::env(FLOW_DIR)/checks/common.tcl

set block [load_design spare_reach [input_file spare_reach CHECK_DB]]
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set faults {}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Groups by index
set recipe {}
foreach {master role} $spare_group {
  dict set recipe $role $master
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_(\[0-9\]+)_(.+)\$" [$inst getName] -> index role]} {
    dict set groups $index $role $inst
  }
}
if {[dict size $groups] == 0} {
  check_fail spare_reach "no spare cells named ${spare_prefix}_*"
}

set halo [expr {$macro_halo * [$block getDbUnitsPerMicron]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set centres {}
set used 0
set spare_area 0.0
set spare_cells 0
dict for {index members} $groups {
  if {[lsort [dict keys $members]] ne [lsort [dict keys $recipe]]} {
    lappend faults "group $index holds [lsort [dict keys $members]]"
    continue
  }
  set tie [dict get $members tie]
  set tie_net [[$tie findITerm L] getNet]
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $members {
    set master [$inst getMaster]
    if {[$master getName] ne [dict get $recipe $role]} {
      lappend faults "[$inst getName] is a [$master getName]"
    }
    if {![$inst isPlaced]} {
      lappend faults "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    foreach macro $macros {
      lassign $macro x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "[$inst getName] lies in a macro halo"
      }
    }
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]

    # An unused spare has its output free and every input but the clock on
    # its group's tie cell. A used one is left to the equivalence proof.
    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$role eq "tie" || ($role ne "flop" && $output_net ne "NULL")} {
      if {$role ne "tie"} {
        incr used
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin eq "CLK"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          lappend faults "[$inst getName]/CLK is not on a clock net"
        }
      } elseif {$role eq "flop" && $output_net ne "NULL"} {
        continue
      } elseif {$net eq "NULL" || $tie_net eq "NULL" || [$net getName] ne [$tie_net getName]} {
        lappend faults "[$inst getName]/$pin is not on its group's tie cell"
      }
    }
    if {$role eq "flop" && $output_net ne "NULL"} {
      incr used
    }
  }
  set count [dict size $members]
  lappend centres [list $index [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Reach
# Distance from each standard cell's centre to the centre of the nearest
# group. Fill, taps and the spares themselves are left out.
set reach [expr {$spare_reach * [$block getDbUnitsPerMicron]}]
set worst 0.0
set worst_cell {}
set cells 0
set beyond 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types
      || [string match "${spare_prefix}_*" [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  lassign [centre $inst] x y
  set nearest {}
  foreach group $centres {
    set distance [expr {hypot([lindex $group 1] - $x, [lindex $group 2] - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  incr cells
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [list [plain_name [$inst getName]] [microns $x] [microns $y]]
  }
  if {$nearest > $reach} {
    incr beyond
  }
}

puts "spare groups             [dict size $groups]"
puts "spare cells              $spare_cells, $used in use"
puts [format "spare area               %.1f um2, %.2f %% of the other standard cells' %.1f um2" \
  $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts "standard cells measured  $cells"
puts [format "farthest from a group    %.2f um (%s at %.2f, %.2f)" [microns $worst] {*}$worst_cell]
puts "beyond $spare_reach um          $beyond"
if {$beyond > 0} {
  lappend faults "$beyond standard cells lie further than $spare_reach um from every spare group"
}
if {[llength $faults] > 0} {
  check_fail spare_reach "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
puts "PASS spare_reach: [dict size $groups] groups, every standard cell within [format %.2f [microns $worst]] um of one"
