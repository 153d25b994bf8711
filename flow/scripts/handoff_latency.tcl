# Clock arrival at every register of one mode at one corner, for the
# reference pins of the hand-off constraints

source $::env(FLOW_DIR)/scripts/handoff_common.tcl

set mode $::env(HANDOFF_MODE)
set scene ${mode}_$corner
load_corner $layout_dir/final.odb $::env(HANDOFF_SPEF)
corner_scenes [dict create $mode $::env(HANDOFF_SDC)]

# Sinks of each clock
# Port delays count from the registers that the clock reaches on its rising
# edge. Macros and clock gates hang on the tree but are not its sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Whether a clock pin hangs below a clock gate. The tree above it holds only
# buffers and inverters, so the walk goes up through their inputs until it
# meets a gate or the clock port.
set gated_nets {}
proc behind_gate {pin} {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[dict exists $::gated_nets $name]} {
    return [dict get $::gated_nets $name]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set result 0
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {[string match $::clock_gate_pattern $master]} {
      set result 1
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        flow_fail "clock net $name is driven by $master, neither a gate nor a buffer"
      }
      set result [behind_gate $inputs]
    }
  } elseif {[llength $drivers] > 1} {
    flow_fail "clock net $name has [llength $drivers] drivers"
  }
  dict set ::gated_nets $name $result
  return $result
}

# Rising edge of a clock's waveform, from the clock report
proc clock_rise {name} {
  tee -quiet -variable text {report_clock_properties}
  foreach line [split $text \n] {
    if {[lindex $line 0] eq $name && [llength $line] >= 4} {
      return [lindex $line 2]
    }
  }
  flow_fail "$name not in the clock report"
}

# Early and late arrival of the rising edge
proc rise_arrival {clock pin rise} {
  tee -quiet -variable text [list report_arrival -scene $::scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no rising arrival of $clock at [get_full_name $pin]: [string trim $text]"
  }
  list [expr {$early - $rise}] [expr {$late - $rise}]
}

set table $::env(HANDOFF_LATENCY)
file mkdir [file dirname $table]
set out [open $table.tmp w]
puts $out "# mode\tcorner\tclock\tpin\tearly_ps\tlate_ps\tgated"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise [clock_rise $name]
  set sinks [clock_sinks $clock]
  if {[llength $sinks] == 0} {
    flow_fail "$name reaches no register on its rising edge in $mode"
  }
  set total 0.0
  foreach pin $sinks {
    lassign [rise_arrival $name $pin $rise] early late
    set total [expr {$total + ($early + $late) / 2.0}]
    puts $out [format "%s\t%s\t%s\t%s\t%.4f\t%.4f\t%d" $mode $corner $name [get_full_name $pin] $early $late \
      [behind_gate $pin]]
  }
  puts [format "%s %s %s: %d registers, mean arrival %.2f ps" $mode $corner $name [llength $sinks] \
    [expr {$total / [llength $sinks]}]]
}
close $out
file rename -force $table.tmp $table
