# Metal-only ECO: the plan's gates taken from the spare cells of the base
# layout and connected, with the wires of every net whose pins changed
# removed for the router

source $::env(FLOW_DIR)/scripts/common.tcl

read_platform_lefs
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set plan_file $::env(ECO_PLAN)

# Plan commands
# signal NAME INSTANCE PIN names the net at a pin of the base, gate ROLE
# NAME PINS takes a spare of that role, chain NAME SOURCE INSTANCE carries a
# signal towards an instance through spare buffers (an inverter first with
# -invert), and drive INSTANCE PIN NAME moves a pin onto a new signal.
set signals {}
set steps {}
proc signal {name inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "plan: $inst_name/$pin has no net"
  }
  set net [$iterm getNet]
  set driver $inst
  if {[$iterm isOutputSignal]} {
    lassign [tap_point $net $inst] net driver
  }
  dict set ::signals $name [list net $net at [inst_centre $driver]]
}

# Shapes on the frozen layers
proc frozen_layers_of {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer ni $::eco_route_layers && $layer ni $found} {
        lappend found $layer
      }
    }
  }
  return $found
}

# Where a register's output net reaches the frozen layers, the tap goes on
# a copy of it behind its buffers or inverters (repair, hold or logic
# cells), up to four cells deep, so the register's own net keeps its wires.
# Of the copies, the one whose driver stands nearest the register is taken,
# and one of the other polarity gets a spare inverter beside its driver.
proc tap_point {net driver} {
  if {[llength [frozen_layers_of $net]] == 0} {
    return [list $net $driver]
  }
  lassign [inst_centre $driver] origin_x origin_y
  set level [list [list $net $driver 0]]
  set seen [dict create [$net getName] 1]
  set best {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach entry $level {
      lassign $entry candidate candidate_driver inverted
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          set flip $inverted
        } elseif {[regexp {^INV} $master]} {
          set flip [expr {!$inverted}]
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          set copy [$output getNet]
          if {![$output isOutputSignal] || $copy eq "NULL" || [dict exists $seen [$copy getName]]} {
            continue
          }
          dict set seen [$copy getName] 1
          lappend next [list $copy $inst $flip]
          if {[llength [frozen_layers_of $copy]] == 0} {
            lassign [inst_centre $inst] x y
            set distance [expr {hypot($x - $origin_x, $y - $origin_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
              set best [list $distance $copy $inst $flip]
            }
          }
        }
      }
    }
    set level $next
  }
  if {$best eq {}} {
    flow_fail "plan: no copy of [$net getName] below the frozen layers"
  }
  lassign $best distance candidate candidate_driver inverted
  if {!$inverted} {
    return [list $candidate $candidate_driver]
  }
  lassign [inst_centre $candidate_driver] x y
  set inst [take_spare inv $x $y]
  if {$inst eq {}} {
    flow_fail "plan: no free spare inverter near [$candidate_driver getName]"
  }
  $inst setDoNotTouch 0
  set iterm [$inst findITerm A]
  note_changed [$iterm getNet]
  $iterm disconnect
  $iterm connect $candidate
  note_changed $candidate
  set copy [odb::dbNet_create [ord::get_db_block] eco_[string map {[ _ ] _ . _ $ _} [$net getName]]_copy]
  [spare_output $inst] connect $copy
  note_changed $copy
  lappend ::report [list [$copy getName] inv [$inst getName] {*}[inst_centre $inst]]
  return [list $copy $inst]
}

proc gate {role name pins} {
  lappend ::steps [list gate $role $name $pins]
}
proc chain {name source target_name args} {
  lappend ::steps [list chain $name $source $target_name [expr {"-invert" in $args}]]
}
proc drive {inst_name pin name} {
  lappend ::steps [list drive $inst_name $pin $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "plan: no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spares by role, free while their output has no net
set spares {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_\[0-9\]+_(\[a-z0-9\]+?)(_\[0-9\]+)?\$" [$inst getName] -> role]} {
    dict lappend spares $role $inst
  }
}
set used {}
proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
proc take_spare {role x y {reach {}}} {
  global spares used
  set best {}
  foreach inst [expr {[dict exists $spares $role] ? [dict get $spares $role] : {}}] {
    if {[dict exists $used [$inst getName]] || [[spare_output $inst] getNet] ne "NULL"} {
      continue
    }
    lassign [inst_centre $inst] ix iy
    set distance [expr {hypot($ix - $x, $iy - $y)}]
    if {$reach ne {} && $distance > $reach} {
      continue
    }
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    return {}
  }
  set inst [lindex $best 1]
  dict set used [$inst getName] 1
  return $inst
}

# Nets whose pins change, with their wires
set changed {}
proc note_changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc connect_input {inst pin name} {
  global signals
  if {![dict exists $signals $name]} {
    flow_fail "plan: signal $name is used before it is made"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "plan: [[$inst getMaster] getName] has no pin $pin"
  }
  note_changed [$iterm getNet]
  $iterm disconnect
  set net [dict get $signals $name net]
  $iterm connect $net
  note_changed $net
}

proc new_output {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_$name]
  [spare_output $inst] connect $net
  note_changed $net
  dict set ::signals $name [list net $net at [inst_centre $inst]]
}

set report {}
source $plan_file

# Sinks of each new signal, so that a gate is taken near them as well
set sinks {}
foreach step $steps {
  if {[lindex $step 0] eq "drive"} {
    dict lappend sinks [lindex $step 3] [inst_centre [find_inst [lindex $step 1]]]
  }
}

set hop [dbu $spare_hop]
foreach step $steps {
  switch [lindex $step 0] {
    gate {
      lassign $step kind role name pins
      set points [expr {[dict exists $sinks $name] ? [dict get $sinks $name] : {}}]
      foreach {pin input} $pins {
        if {![dict exists $signals $input]} {
          flow_fail "plan: signal $input is used before it is made"
        }
        lappend points [dict get $signals $input at]
      }
      set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      set inst [take_spare $role $x $y]
      if {$inst eq {}} {
        flow_fail "no free spare $role for $name"
      }
      $inst setDoNotTouch 0
      foreach {pin input} $pins {
        connect_input $inst $pin $input
      }
      new_output $inst $name
      lappend report [list $name $role [$inst getName] {*}[inst_centre $inst]]
    }
    chain {
      # The first cell stands beside the source's driver. The buffers after
      # it are the shortest way to the target over free spare buffers at
      # most a hop apart, by Manhattan length.
      lassign $step kind name source target_name invert
      lassign [dict get $signals $source at] x y
      lassign [inst_centre [find_inst $target_name]] target_x target_y
      set first [take_spare [expr {$invert ? "inv" : "buf"}] $x $y]
      if {$first eq {}} {
        flow_fail "chain $name: no free spare near its source"
      }
      set nodes [list $first]
      foreach candidate [dict get $spares buf] {
        if {![dict exists $used [$candidate getName]] && [[spare_output $candidate] getNet] eq "NULL"} {
          lappend nodes $candidate
        }
      }
      set places {}
      foreach node $nodes {
        dict set places $node [inst_centre $node]
      }
      set cost [dict create $first 0]
      set previous {}
      set open [list $first]
      set done {}
      set last {}
      while {[llength $open] > 0} {
        set node [lindex [lsort -command {apply {{a b} {
          expr {[dict get $::cost $a] < [dict get $::cost $b] ? -1 : 1}
        }}} $open] 0]
        set open [lsearch -all -inline -not -exact $open $node]
        dict set done $node 1
        lassign [dict get $places $node] nx ny
        if {hypot($target_x - $nx, $target_y - $ny) <= $hop} {
          set last $node
          break
        }
        foreach other $nodes {
          if {[dict exists $done $other]} {
            continue
          }
          lassign [dict get $places $other] ox oy
          if {hypot($ox - $nx, $oy - $ny) > $hop} {
            continue
          }
          set through [expr {[dict get $cost $node] + abs($ox - $nx) + abs($oy - $ny)}]
          if {![dict exists $cost $other] || $through < [dict get $cost $other]} {
            dict set cost $other $through
            dict set previous $other $node
            if {$other ni $open} {
              lappend open $other
            }
          }
        }
      }
      if {$last eq {}} {
        flow_fail "chain $name: no way to $target_name over spare buffers a hop apart"
      }
      set path [list $last]
      while {[dict exists $previous [lindex $path 0]]} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
      }
      set input $source
      set index 0
      foreach inst $path {
        dict set used [$inst getName] 1
        $inst setDoNotTouch 0
        connect_input $inst A $input
        new_output $inst ${name}_$index
        lappend report [list ${name}_$index [expr {$index == 0 && $invert ? "inv" : "buf"}] \
          [$inst getName] {*}[inst_centre $inst]]
        set input ${name}_$index
        incr index
      }
      dict set signals $name [dict get $signals $input]
    }
    drive {
      lassign $step kind inst_name pin name
      set iterm [[find_inst $inst_name] findITerm $pin]
      note_changed [$iterm getNet]
      $iterm disconnect
      $iterm connect [dict get $signals $name net]
      note_changed [dict get $signals $name net]
    }
  }
}

# Removed wires
# A changed net must not hold a shape on the frozen layers, since the router
# puts it back on the lower layers only.
set frozen_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [frozen_layers_of $net]] > 0} {
    lappend frozen_nets $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $frozen_nets] > 0} {
  flow_fail "changed nets with wires above [lindex $eco_route_layers end]: $frozen_nets"
}

# Plan as taken
set out [open $report_dir/metal_eco_plan.rpt w]
puts $out [format "%-18s %-6s %-24s %8s %8s" signal role spare "x (um)" "y (um)"]
foreach line $report {
  lassign $line name role inst x y
  puts $out [format "%-18s %-6s %-24s %8.2f %8.2f" $name $role $inst [microns $x] [microns $y]]
}
close $out
puts [exec cat $report_dir/metal_eco_plan.rpt]
set out [open $layout_dir/12_metal_eco_nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out
puts "spares taken [llength $report], nets changed [dict size $changed]"

write_def $layout_dir/12_metal_eco_patched.def
