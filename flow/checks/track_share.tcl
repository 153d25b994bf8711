# Power grid share of the routing tracks, M1 to M7

source $::env(FLOW_DIR)/checks/common.tcl

set block [load_design track_share [input_file track_share CHECK_DB]]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Supply shapes by layer, straps and via pads alike
set shapes [dict create]
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        foreach box [$sbox getViaBoxes] {
          dict lappend shapes [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } else {
        dict lappend shapes [[$sbox getTechLayer] getName] \
          [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
if {[llength $supply_nets] == 0 || [dict size $shapes] == 0} {
  check_fail track_share "no supply net with special wires in $::env(CHECK_DB)"
}

# Length of the union of intervals
proc covered_length {intervals} {
  set total 0
  set reach {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval start end
    if {$reach ne {} && $start < $reach} {
      set start $reach
    }
    if {$end > $start} {
      incr total [expr {$end - $start}]
      set reach $end
    } elseif {$reach eq {} || $end > $reach} {
      set reach $end
    }
  }
  return $total
}

# A track is taken over the stretch where a wire of minimum width on it
# would break spacing to a supply shape. Tracks run in the layer's preferred
# direction and are counted over the core.
set report {}
set failures {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    check_fail track_share "no layer $layer_name in the technology"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    check_fail track_share "no tracks on $layer_name"
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set tracks [$grid getGridX]
    set across_low [$core xMin]
    set across_high [$core xMax]
    set along_low [$core yMin]
    set along_high [$core yMax]
  } else {
    set tracks [$grid getGridY]
    set across_low [$core yMin]
    set across_high [$core yMax]
    set along_low [$core xMin]
    set along_high [$core xMax]
  }
  set inside {}
  foreach track [lsort -integer -unique $tracks] {
    if {$track >= $across_low && $track <= $across_high} {
      lappend inside $track
    }
  }
  set track_count [llength $inside]
  if {$track_count == 0} {
    check_fail track_share "no $layer_name track inside the core"
  }
  set half_width [expr {[$layer getWidth] / 2.0}]

  # Each shape takes the tracks from index first to last over one stretch.
  set events {}
  set stretches {}
  set shape_count 0
  foreach shape [expr {[dict exists $shapes $layer_name] ? [dict get $shapes $layer_name] : {}}] {
    lassign $shape x0 y0 x1 y1
    if {$vertical} {
      lassign [list $x0 $x1 $y0 $y1] low high start end
    } else {
      lassign [list $y0 $y1 $x0 $x1] low high start end
    }
    set spacing [$layer getSpacing [expr {$high - $low}] [expr {$end - $start}]]
    set margin [expr {$spacing + $half_width}]
    set start [expr {max($start - $spacing, $along_low)}]
    set end [expr {min($end + $spacing, $along_high)}]
    if {$end <= $start} {
      continue
    }
    set first [expr {[lsearch -sorted -integer -bisect $inside [expr {int(floor($low - $margin))}]] + 1}]
    set last [lsearch -sorted -integer -bisect $inside [expr {int(ceil($high + $margin)) - 1}]]
    if {$last < $first} {
      continue
    }
    lappend stretches [list $start $end]
    lappend events [list $first 1 $shape_count] [list [expr {$last + 1}] 0 $shape_count]
    incr shape_count
  }

  # Sweep across the tracks
  set taken 0.0
  set active [dict create]
  set position 0
  foreach event [lsort -integer -index 0 $events] {
    lassign $event index kind shape_index
    if {$index > $position && [dict size $active] > 0} {
      set taken [expr {$taken + double($index - $position) * [covered_length [dict values $active]]}]
    }
    set position $index
    if {$kind} {
      dict set active $shape_index [lindex $stretches $shape_index]
    } else {
      dict unset active $shape_index
    }
  }

  set share [expr {$taken / (double($track_count) * ($along_high - $along_low))}]
  set limit {}
  if {$layer_name eq "M7"} {
    set limit $m7_track_limit
  } elseif {$layer_name eq "M6"} {
    set limit $m6_track_limit
  }
  set verdict ""
  if {$limit ne {}} {
    set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
    if {$share > $limit} {
      lappend failures [format "%s %.1f %% over %.0f %%" $layer_name [expr {100 * $share}] [expr {100 * $limit}]]
    }
  }
  lappend report [format "%-5s %-10s %6.3f %7d %7d %8.1f %8s %s" $layer_name [string tolower [$layer getDirection]] \
    [microns [$layer getPitch]] $track_count $shape_count [expr {100 * $share}] \
    [expr {$limit eq {} ? "-" : [format "%.0f" [expr {100 * $limit}]]}] $verdict]
}

puts "Supply nets: [join $supply_nets { }], core [format {%.2f x %.2f um} [microns [$core dx]] [microns [$core dy]]]"
puts [format "%-5s %-10s %6s %7s %7s %8s %8s" layer direction pitch tracks shapes "share %" "limit %"]
puts [join $report \n]

if {[llength $failures] > 0} {
  check_fail track_share [join $failures {, }]
}
puts "PASS track_share: grid within its share of M6 and M7 tracks"
