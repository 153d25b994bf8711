# Power grid: M1 and M2 rails, straps on M5, M6 and M7, macro connections

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $layout_dir/1_floorplan.odb
set block [ord::get_db_block]

# Supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump lattice
# VDD points lie on a 50 um lattice from the bump origin in the core, VSS
# points on the same lattice moved 25 um in x and y. An M7 strap pitch that
# divides 50 um an odd number of times, with VSS half a pitch from VDD, puts
# a strap of the right net under every point.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
lassign $bump_origin bump_x bump_y
set ratio [expr {$bump_pitch / $m7_pitch}]
if {abs($ratio - round($ratio)) > 1e-6 || round($ratio) % 2 == 0} {
  flow_fail "M7 pitch $m7_pitch does not divide the bump pitch $bump_pitch an odd number of times"
}
# pdngen measures the offset to the centre of the first strap.
set m7_offset [expr {fmod($bump_x, $m7_pitch)}]
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays put cuts 34 nm apart, under the 45 nm the deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Macro grid
# The core M5 straps run on over the macros and are joined here to the M4
# supply pins under them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Grid checks
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt} message]} {
    flow_fail "check_power_grid $net: $message"
  }
}

set missing [unconnected_supply_pins]
if {[llength $missing] > 0} {
  flow_fail "[llength $missing] supply pins unconnected, such as [lrange $missing 0 4]"
}

# Every macro's M4 supply pins reach M5 straps
proc via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

set macro_report {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [via_layers $sbox] ne {M4 M5}} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
            && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr count
        }
      }
    }
    if {$count == 0} {
      flow_fail "[$inst getName] has no M4 to M5 via on $net_name"
    }
    lappend macro_report [format "%-52s %s %5d vias" [$inst getName] $net_name $count]
  }
}

# Straps by layer
proc layer_straps {layer_name} {
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
          lappend straps [list $net_name [microns [$sbox xMin]] [microns [$sbox yMin]] \
            [microns [$sbox xMax]] [microns [$sbox yMax]]]
        }
      }
    }
  }
  return $straps
}

# A track counts as taken where a strap, widened by the layer's spacing and
# half a wire, covers its centre line.
proc track_share {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set pitch [microns [$layer getPitch]]
  set margin [expr {[microns [$layer getSpacing]] + [microns [$layer getWidth]] / 2.0}]
  set core [[ord::get_db_block] getCoreArea]
  if {$vertical} {
    set low [microns [$core xMin]]
    set high [microns [$core xMax]]
  } else {
    set low [microns [$core yMin]]
    set high [microns [$core yMax]]
  }
  set intervals {}
  foreach strap [layer_straps $layer_name] {
    lassign $strap net x0 y0 x1 y1
    if {$vertical} {
      lappend intervals [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
    } else {
      lappend intervals [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
    }
  }
  set taken 0.0
  set reach $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval start end
    set start [expr {max($start, $reach, $low)}]
    set end [expr {min($end, $high)}]
    if {$end > $start} {
      set taken [expr {$taken + $end - $start}]
      set reach $end
    }
  }
  list [expr {round($taken / $pitch)}] [expr {round(($high - $low) / $pitch)}]
}

set share_report {}
foreach layer_name {M5 M6 M7} {
  lassign [track_share $layer_name] taken total
  set fraction [expr {double($taken) / $total}]
  set share($layer_name) $fraction
  lappend share_report [format "%-3s %6d of %6d tracks  %5.1f %%" $layer_name $taken $total [expr {100.0 * $fraction}]]
}

# Bump points on the M7 straps
set m7_straps [layer_straps M7]
set points {}
# Each lattice starts at its first site inside the core, so the VSS lattice,
# 25 um on from the VDD origin, may start west or south of that origin.
foreach {net_name dx dy} [list VDD 0.0 0.0 VSS [expr {$bump_pitch / 2.0}] [expr {$bump_pitch / 2.0}]] {
  set first_x [expr {$core_x0 + fmod($bump_x + $dx, $bump_pitch)}]
  set first_y [expr {$core_y0 + fmod($bump_y + $dy, $bump_pitch)}]
  for {set x $first_x} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
    set strap_x {}
    foreach strap $m7_straps {
      lassign $strap strap_net x0 y0 x1 y1
      if {$strap_net eq $net_name && $x >= $x0 && $x <= $x1} {
        set strap_x [expr {($x0 + $x1) / 2.0}]
      }
    }
    if {$strap_x eq {}} {
      flow_fail "no $net_name M7 strap under the bump column at x = $x"
    }
    for {set y $first_y} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
      lappend points [list $net_name $strap_x $y]
    }
  }
}

set out [open $layout_dir/power_sources.txt w]
foreach point $points {
  puts $out [format "%s M7 %.3f %.3f" {*}$point]
}
close $out

set out [open $report_dir/pdn.rpt w]
puts $out "Grid share of tracks over the core"
puts $out [join $share_report \n]
puts $out "\nBump points: [llength $points] (VDD and VSS), list in power_sources.txt"
puts $out "\nMacro supply vias (M4 to M5)"
puts $out [join $macro_report \n]
close $out
puts [exec cat $report_dir/pdn.rpt]

if {$share(M7) > $m7_track_limit} {
  flow_fail [format "grid takes %.1f %% of M7 tracks, over %.0f %%" [expr {100 * $share(M7)}] [expr {100 * $m7_track_limit}]]
}
if {$share(M6) > $m6_track_limit} {
  flow_fail [format "grid takes %.1f %% of M6 tracks, over %.0f %%" [expr {100 * $share(M6)}] [expr {100 * $m6_track_limit}]]
}

write_stage 2_pdn
