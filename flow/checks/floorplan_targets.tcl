# Floorplan and scan targets of the placed design (make check_targets)
# A miss, or anything that keeps an item from being judged, exits 1.

source $::env(FLOW_DIR)/settings.tcl

set failures 0

proc result {item passed detail} {
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plain_name {name} {
  string map {\\ {}} $name
}

foreach path [list $::env(CHECK_DEF) $::env(CHECK_FLOORPLAN_DEF) $tech_lef] {
  if {![file readable $path]} {
    puts "FAIL inputs: [string map [list [pwd]/ {}] $path] not readable"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization at the floorplan
# The floorplan's DEF holds the synthesized cells. Taps are left out, as the
# floorplan sized the core before they went in.
set channel [open $::env(CHECK_FLOORPLAN_DEF) r]
set in_components 0
set cell_area 0.0
set macro_area 0.0
while {[gets $channel line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      puts "FAIL inputs: master $master_name of the floorplan not in the LEFs"
      exit 1
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $channel
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
  [format "%.2f %% at the floorplan (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f %% +- 1" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $core_utilization}]]

# Aspect
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
result aspect [expr {abs($aspect - $die_aspect) <= 0.01 * $die_aspect}] \
  [format "die %.3f x %.3f um, width over height %.4f, target %.2f" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $die_aspect]

# Macro orientation and placement
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "[plain_name [$inst getName]] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
result macro_orientation [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong {, }] : "[llength $macros] macros fixed, all N or FN"}]

# No cell within a macro halo
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend intruders "[plain_name [$cell getName]] near [plain_name [$inst getName]]"
    }
  }
}
result macro_halo [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells in halos, such as [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# Blocked channels
proc covered {x0 y0 x1 y1} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}

set limit [expr {round(($min_channel - 0.001) * [$block getDbUnitsPerMicron])}]
set open_gaps {}
set gap_count 0
foreach inst $macros {
  set a [$inst getBBox]
  set gaps [list \
    [list [expr {[$a xMin] - [$core xMin]}] [$core xMin] [$a yMin] [$a xMin] [$a yMax]] \
    [list [expr {[$core xMax] - [$a xMax]}] [$a xMax] [$a yMin] [$core xMax] [$a yMax]] \
    [list [expr {[$a yMin] - [$core yMin]}] [$a xMin] [$core yMin] [$a xMax] [$a yMin]] \
    [list [expr {[$core yMax] - [$a yMax]}] [$a xMin] [$a yMax] [$a xMax] [$core yMax]]]
  foreach other $macros {
    set b [$other getBBox]
    set low_y [expr {max([$a yMin], [$b yMin])}]
    set high_y [expr {min([$a yMax], [$b yMax])}]
    set low_x [expr {max([$a xMin], [$b xMin])}]
    set high_x [expr {min([$a xMax], [$b xMax])}]
    if {$high_y > $low_y} {
      lappend gaps [list [expr {[$b xMin] - [$a xMax]}] [$a xMax] $low_y [$b xMin] $high_y]
    }
    if {$high_x > $low_x} {
      lappend gaps [list [expr {[$b yMin] - [$a yMax]}] $low_x [$a yMax] $high_x [$b yMin]]
    }
  }
  foreach gap $gaps {
    lassign $gap width x0 y0 x1 y1
    if {$width > 0 && $width < $limit} {
      incr gap_count
      if {![covered $x0 $y0 $x1 $y1]} {
        lappend open_gaps [format "%.3f um at (%.3f, %.3f)" [microns $width] [microns $x0] [microns $y0]]
      }
    }
  }
}
result channel_blockages [expr {[llength $open_gaps] == 0}] \
  [expr {[llength $open_gaps] ? "unblocked channels: [join $open_gaps {, }]" : "$gap_count channels under $min_channel um, all blocked"}]

# Pin sides
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  return none
}

set misplaced {}
set pin_count 0
foreach {edge patterns} [list west $west_ports east $east_ports south $south_ports north $north_corner_ports] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted} {
      continue
    }
    incr pin_count
    set side [pin_edge $bterm]
    if {$side ne $edge} {
      lappend misplaced "$name on $side, wanted $edge"
    } elseif {$edge eq "north" && [microns [[$bterm getBBox] xMax]] - $die_x0 > $north_corner_window} {
      lappend misplaced [format "%s %.2f um from the northwest corner" $name [expr {[microns [[$bterm getBBox] xMax]] - $die_x0}]]
    }
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$pin_count != $signal_ports} {
  lappend misplaced "[expr {$signal_ports - $pin_count}] ports match no edge"
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "$pin_count ports on their edges"}]

# Scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# One step along a chain finds the scan flop or lockup latch that the net
# feeds, or the chain's scan_out port, through up to four levels of buffers
# and inverters, since a chain net may also feed logic.
proc chain_step {net out_port} {
  set frontier [list $net]
  for {set level 0} {$level <= 4} {incr level} {
    set next {}
    foreach candidate $frontier {
      if {[lsearch -exact [$candidate getBTerms] $out_port] >= 0} {
        return [list port NULL NULL]
      }
      foreach iterm [$candidate getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          return [list flop $inst [[$inst findITerm QN] getNet]]
        }
        if {$pin eq "D" && [string match DLL* $master_name]} {
          return [list latch $inst [[$inst findITerm Q] getNet]]
        }
        if {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master_name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}

set chain_lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set flops 0
  set latches 0
  set domains {}
  set last {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    set step [chain_step $net $out_port]
    if {[lindex $step 0] eq "port"} {
      break
    }
    if {$step eq {} || [lindex $step 2] eq "NULL"} {
      lappend chain_faults "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [plain_name [$last getName]]}]"
      break
    }
    lassign $step kind inst net
    if {$kind eq "flop"} {
      incr flops
      set last $inst
      lappend domains [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {$kind eq "latch"} {
      incr latches
      lappend domains LOCKUP
    }
  }
  incr chained $flops
  lappend chain_lengths $flops

  # APB-domain flops only at the end of a chain, behind one lockup latch
  set pattern [join $domains " "]
  if {[lsearch $domains $scan_apb_clock_port] >= 0} {
    if {![regexp "^(\\S+ )*LOCKUP( $scan_apb_clock_port)+\$" $pattern] || $latches != 1} {
      lappend chain_faults "chain $chain mixes clocks without one lockup latch before the $scan_apb_clock_port flops"
    }
  } elseif {$latches > 0} {
    lappend chain_faults "chain $chain has a lockup latch and no $scan_apb_clock_port flops"
  }
  if {$last ne {} && [regexp $sync_first_stage_regexp [plain_name [$last getName]]]} {
    lappend chain_faults "chain $chain ends on [plain_name [$last getName]], a synchronizer's first stage"
  }
}

if {[llength $chain_lengths] == $scan_chains && [tcl::mathfunc::min {*}$chain_lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  if {$longest > (1.0 + $scan_length_tolerance) * $shortest} {
    lappend chain_faults "lengths $shortest to $longest"
  }
} else {
  lappend chain_faults "[llength $chain_lengths] chains traced, lengths $chain_lengths"
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on the chains"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults {; }] : "$scan_chains chains, lengths [join $chain_lengths { }]"}]

# Routing layers
set above {}
foreach layer [[$db getTech] getLayers] {
  set name [$layer getName]
  if {$name in {V7 M8 V8 M9 V9 Pad}
      || ([$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7)} {
    lappend above $name
  }
}
result routing_layers [expr {$signal_layers eq "M2-M7" && $top_routing_layer eq "M7" && [llength $above] == 0}] \
  "signals on $signal_layers, top layer $top_routing_layer, layers above M7 in the platform: [expr {[llength $above] ? $above : {none}}]"

if {$failures > 0} {
  puts "floorplan_targets: $failures failed"
  exit 1
}
puts "floorplan_targets: all passed"
