# Scan stitching by location after global placement

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $layout_dir/4_place_global.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {name} {
  string map {\\ {}} $name
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The port that drives a net through buffers, inverters and clock gates,
# with the number of inversions on the way. It gives a flop's clock domain
# and checks that SE hangs on scan_en behind the buffers placement added.
proc trace_to_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master_name] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    if {[string match *INV* $master_name]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A group of flops is chained up its western half and down its eastern one,
# band by band, so a chain starts and ends at the south edge where the scan
# ports are.
proc chain_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $::scan_row_bin)}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set east 1
    foreach key $band_keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {!$east} {
        set band [lreverse $band]
      }
      lappend order {*}$band
      set east [expr {!$east}]
    }
  }
  return $order
}

# Scan flops by clock domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [expr {$clock_net eq "NULL" ? {} : [lindex [trace_to_port $clock_net] 0]}]
  lassign [centre $inst] x y
  set flop [list $inst $x $y]
  if {$port eq $scan_apb_clock_port} {
    lappend apb_flops $flop
  } elseif {$port ne {}} {
    lappend core_flops $flop
  } else {
    flow_fail "no clock port found for [plain_name [$inst getName]]"
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$total < $scan_chains} {
  flow_fail "$total scan flops for $scan_chains chains"
}

# Chain lengths differ by one flop at most.
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}

# Chains take strips of the core from west to east. The APB-domain flops end
# the chain whose strip holds their centroid, behind a lockup latch.
set apb_count [llength $apb_flops]
set apb_x 0.0
foreach flop $apb_flops {
  set apb_x [expr {$apb_x + [lindex $flop 1] / max($apb_count, 1)}]
}
set core_by_x [lsort -real -index 1 $core_flops]
set apb_chain -1
set best_distance {}
for {set candidate 0} {$candidate < $scan_chains} {incr candidate} {
  set first 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $candidate} {
      set count [expr {$count - $apb_count}]
    }
    if {$chain == $candidate && $count > 0} {
      set x0 [lindex $core_by_x $first 1]
      set x1 [lindex $core_by_x [expr {$first + $count - 1}] 1]
      set distance [expr {$apb_x < $x0 ? $x0 - $apb_x : ($apb_x > $x1 ? $apb_x - $x1 : 0.0)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best_distance $distance
        set apb_chain $candidate
      }
    }
    incr first $count
  }
}
if {$apb_count > 0 && $apb_chain < 0} {
  flow_fail "$apb_count APB-domain flops do not fit one chain of [lindex $lengths 0]"
}

set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set count [lindex $lengths $chain]
  if {$chain == $apb_chain} {
    set count [expr {$count - $apb_count}]
  }
  set members [chain_order [lrange $core_by_x $first [expr {$first + $count - 1}]]]
  incr first $count
  if {$chain == $apb_chain} {
    lappend members LOCKUP {*}[chain_order $apb_flops]
  }

  # No chain may end on the first stage of a synchronizer, so the last flop
  # of the final clock domain that is not one moves to the end.
  set last [expr {[llength $members] - 1}]
  set first_of_domain [expr {[lsearch $members LOCKUP] + 1}]
  for {set index $last} {$index >= $first_of_domain} {incr index -1} {
    if {![regexp $sync_first_stage_regexp [plain_name [[lindex $members $index 0] getName]]]} {
      break
    }
  }
  if {$index < $first_of_domain} {
    flow_fail "chain $chain has no flop that may end it"
  }
  if {$index != $last} {
    set member [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $member]
  }
  lappend chains $members
}

# Stitching
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Chain list for the pattern tools and the shift simulation. A flop marked
# inverted holds the complement of the bit that entered at scan_in.
set chain_report {}
set chain_lengths {}
set out [open $layout_dir/scan_chains.tsv w]
puts $out "chain\tposition\tinstance\tdomain\tinverted\tx\ty"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [port_net "$scan_in_port\[$chain\]"]
  set flop_count 0
  set wire 0.0
  set previous {}
  set domain core
  foreach member [lindex $chains $chain] {
    if {$member eq "LOCKUP"} {
      # The latch is open while the core clock is low, so the APB flops
      # take the last core bit half a shift cycle late whatever the skew.
      lassign $previous previous_inst x y
      set latch [new_cell $scan_lockup_cell "scan_lockup_$chain" $x $y]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      set domain apb
      continue
    }
    lassign $member inst x y
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $net
    set enable_net [[$inst findITerm SE] getNet]
    set enable_source [expr {$enable_net eq "NULL" ? {} : [trace_to_port $enable_net]}]
    if {[lindex $enable_source 0] ne $scan_enable_port || [lindex $enable_source 1] % 2 != 0} {
      flow_fail "[plain_name [$inst getName]] has SE off $scan_enable_port"
    }
    puts $out [join [list $chain $flop_count [plain_name [$inst getName]] $domain [expr {$flop_count % 2}] \
      [format %.3f $x] [format %.3f $y]] \t]
    if {$previous ne {}} {
      set wire [expr {$wire + abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
    }
    set net [[$inst findITerm QN] getNet]
    set previous $member
    incr flop_count
  }

  # Every flop inverts on the way through (SDFH has only QN), so an
  # odd-length chain ends in an inverter and each chain passes its input
  # bit unchanged after as many shifts as it has flops.
  set out_port "$scan_out_port\[$chain\]"
  set out_net [port_net $out_port]
  set tie [output_iterm $out_net]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match TIE* [[$tie_inst getMaster] getName]]} {
      flow_fail "$out_port is driven by [plain_name [$tie_inst getName]], not a tie cell"
    }
    if {[llength [$out_net getITerms]] > 1} {
      set bterm [$block findBTerm $out_port]
      $bterm disconnect
      set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
      $bterm connect $out_net
    } else {
      odb::dbInst_destroy $tie_inst
    }
  }
  lassign $previous last_inst x y
  set end_cell [expr {$flop_count % 2 ? $scan_inverter_cell : $scan_buffer_cell}]
  set driver [new_cell $end_cell "scan_out_driver_$chain" $x $y]
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $out_net

  lappend chain_lengths $flop_count
  lappend chain_report [format "%5d %8d %10.0f %-8s %s" $chain $flop_count $wire \
    [expr {$chain == $apb_chain ? "yes" : "no"}] [plain_name [$last_inst getName]]]
}
close $out

# Checks
set self_loops 0
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq [[$inst findITerm QN] getNet]} {
    incr self_loops
  }
}
if {$self_loops > 0} {
  flow_fail "$self_loops scan flops left shifting into themselves"
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
if {$longest > (1.0 + $scan_length_tolerance) * $shortest} {
  flow_fail "chain lengths $shortest to $longest differ by over [expr {100 * $scan_length_tolerance}] %"
}

set out [open $report_dir/scan_stitch.rpt w]
puts $out "scan flops: $total ([llength $core_flops] on the core clock, $apb_count on the APB clock)"
puts $out "chain   flops   wire um  lockup   last flop"
puts $out [join $chain_report \n]
close $out
puts [exec cat $report_dir/scan_stitch.rpt]

connect_supplies

# Timing with the new shift paths
read_constraints
estimate_parasitics -placement
fail_on_unconstrained $report_dir/scan_stitch_check_setup.rpt
report_timing_summary $report_dir/scan_stitch_timing.rpt

write_stage 5_scan_stitch
