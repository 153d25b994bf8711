# Clock tree at one corner and mode: insertion delay, skew and clock-path slew

source $::env(FLOW_DIR)/checks/common.tcl

set db_path [input_file clock_report CHECK_DB]
set sdc_path [input_file clock_report CHECK_SDC]
set corner $::env(CHECK_CORNER)
set judged_clock [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : ""}]
set insertion_limit 350.0
set skew_limit 80.0

# Libraries of the corner. The SRAM macros have a typical view only.
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
  check_fail clock_report "corner '$corner' is none of [dict keys $corner_tags]"
}
foreach lib $slow_libs {
  set path [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
  if {![file readable $path]} {
    check_fail clock_report "$path not readable"
  }
  read_liberty $path
}
foreach lib $macro_libs {
  read_liberty $lib
}

set block [load_design clock_report $db_path]

# Constraints with the tree built. The OCV derates are taken off, so that
# latency and skew are the tree's own and not the timing margin.
set ::clock_tree_built 1
read_sdc $sdc_path
unset_timing_derate
source $platform_dir/setRC.tcl

# Parasitics: sign-off's own where given, else extracted from the routed
# wires, else estimated from placement. Before routing, clock nets are
# estimated as M5 wires, the middle of their M4 to M7 layers, because the
# platform's clock RC is well above that of any of them.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Sign-off's parasitics count only when its report names this very DEF among
# its inputs. After a new layout they belong to the old one, and nets of the
# same name then carry another tree's wires.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set stale_note ""
if {$spef ne ""} {
  set report_path [input_file clock_report CHECK_SIGNOFF_REPORT]
  set channel [open $report_path]
  set report [read $channel]
  close $channel
  set layout_hash [lindex [exec sha256sum $db_path] 0]
  set recorded ""
  foreach {-> name hash} [regexp -all -inline {"([^"]+)"\s*:\s*"([0-9a-f]{64})"} $report] {
    if {[file normalize $name] eq [file normalize $db_path]} {
      set recorded $hash
    }
  }
  if {$recorded ne $layout_hash} {
    set stale_note " (sign-off's parasitics in [file dirname $spef] are of another layout)"
    set spef ""
  }
}
if {$spef ne ""} {
  read_spef [input_file clock_report CHECK_SPEF]
  set parasitics "read from $spef"
} elseif {$routed} {
  set rules $kit_dir/rcx_patterns.rules
  if {![file readable $rules]} {
    check_fail clock_report "$rules not readable"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile extracted clock_report.spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner, constraints $sdc_path, parasitics $parasitics$stale_note"

# Clock tree pins
# The tree is walked from each clock's source ports through buffers,
# inverters and clock gates. Register clock pins and macro pins end it, and
# each macro pin keeps whether a gate stands on its path.
set tree_pins {}
set sinks {}
set macro_sinks {}
set unknown_cells {}
set visited [dict create]
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend frontier [list [$bterm getNet] 0 0]
    }
  }
}
if {[llength $frontier] == 0} {
  check_fail clock_report "no clock source port in the design"
}
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted gated
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend tree_pins $pin_name
      if {[$master isBlock]} {
        lappend macro_sinks [list $pin_name $inverted $gated]
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set output [$inst findITerm GCLK]
          lappend tree_pins "[$inst getName]/GCLK"
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $inverted 1]
          }
        }
      } elseif {[$master isSequential]} {
        lappend sinks [list $pin_name $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        set output [$inst findITerm Y]
        lappend tree_pins "[$inst getName]/Y"
        if {[$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$inverted ^ [regexp {INV} [$master getName]]}] $gated]
        }
      } else {
        lappend unknown_cells $pin_name
      }
    }
  }
  set frontier $next
}

set failures {}
if {[llength $unknown_cells] > 0} {
  lappend failures "[llength $unknown_cells] clock pins on logic other than buffers, inverters and gates, such as [plain_name [lindex $unknown_cells 0]]"
}

# Every macro clock pin hangs on the tree
set reached [lmap entry $macro_sinks {lindex $entry 0}]
set off_tree {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && $pin_name ni $reached} {
      lappend off_tree $pin_name
    }
  }
}
if {[llength $off_tree] > 0} {
  lappend failures "[llength $off_tree] macro clock pins off the clock tree, such as [plain_name [lindex $off_tree 0]]"
}

# Every macro clock is gated, since a free-running SRAM clock costs the
# macro's clock energy in every cycle.
set ungated {}
foreach entry $macro_sinks {
  if {![lindex $entry 2]} {
    lappend ungated [lindex $entry 0]
  }
}
if {[llength $ungated] > 0} {
  lappend failures "[llength $ungated] macro clock pins without a clock gate on their path, such as [plain_name [lindex $ungated 0]]"
}

# Latency of a sink: the arrival of its active edge, less half a period
# where the tree inverts the clock. As in the sign-off clock figures, it is
# taken midway between the early and the late arrival, which differ by the
# slews of the two analyses even without derates.
proc sink_latency {entry period} {
  lassign $entry pin_name inverted
  set pin [get_pins $pin_name]
  set total 0.0
  foreach property {arrival_min_rise arrival_max_rise} {
    set arrival [get_property $pin $property]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      return {}
    }
    set total [expr {$total + $arrival}]
  }
  expr {$total / 2.0 - ($inverted ? $period / 2.0 : 0.0)}
}

# Insertion delay and skew of the judged clock
if {$judged_clock ne ""} {
  set clock [get_clocks -quiet $judged_clock]
  if {[llength $clock] == 0} {
    check_fail clock_report "no clock $judged_clock in $sdc_path"
  }
  set period [get_property $clock period]

  set latencies {}
  set missing {}
  foreach entry $sinks {
    set pin [get_pins [lindex $entry 0]]
    if {$judged_clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      continue
    }
    set latency [sink_latency $entry $period]
    if {$latency eq {}} {
      lappend missing [lindex $entry 0]
    } else {
      lappend latencies [list $latency [lindex $entry 0]]
    }
  }
  set macro_latencies {}
  set macro_lines {}
  foreach entry $macro_sinks {
    set latency [sink_latency $entry $period]
    if {$latency eq {}} {
      lappend missing [lindex $entry 0]
    } else {
      lappend macro_latencies $latency
      lappend macro_lines [list [lindex $entry 0] $latency [get_property [get_pins [lindex $entry 0]] slew_max]]
    }
  }
  if {[llength $latencies] == 0} {
    check_fail clock_report "no register on $judged_clock"
  }
  if {[llength $missing] > 0} {
    lappend failures "[llength $missing] clock pins without an arrival, such as [plain_name [lindex $missing 0]]"
  }

  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest best_pin
  lassign [lindex $latencies end] latest worst_pin
  set skew [expr {$latest - $earliest}]
  set insertion $latest
  puts [format "%s: %d register sinks, %d macro clock pins" $judged_clock [llength $latencies] [llength $macro_latencies]]
  puts [format "  latest   %7.1f ps  %s" $latest [plain_name $worst_pin]]
  puts [format "  earliest %7.1f ps  %s" $earliest [plain_name $best_pin]]
  puts [format "  register skew %.1f ps" $skew]
  # Each macro's lead over the mean register arrival
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
  puts [format "  mean register arrival %.1f ps" $mean]
  puts [format "  %-56s %10s %10s %10s" "macro clock pin" insertion lead slew]
  foreach line [lsort -index 0 $macro_lines] {
    lassign $line pin_name latency slew
    puts [format "  %-56s %10.1f %10.1f %10.1f" [plain_name $pin_name] $latency [expr {$mean - $latency}] $slew]
  }
  if {[llength $macro_latencies] > 0} {
    set macro_earliest [tcl::mathfunc::min {*}$macro_latencies]
    set macro_latest [tcl::mathfunc::max {*}$macro_latencies]
    puts [format "  macro clock pins %.1f to %.1f ps" $macro_earliest $macro_latest]
    set insertion [expr {max($insertion, $macro_latest)}]
    set macro_skew [expr {$macro_latest - $macro_earliest}]
    if {$macro_skew > $skew_limit} {
      lappend failures [format "skew among the macro clock pins %.1f ps over %.0f" $macro_skew $skew_limit]
    }
  }
  puts [format "  insertion delay %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" $insertion $insertion_limit $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps over %.0f" $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "register skew %.1f ps over %.0f" $skew $skew_limit]
  }
}

# Clock-path slew, where the constraints limit it
set channel [open $sdc_path r]
set sdc_text [read $channel]
close $channel
set slew_limit {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} {
    continue
  }
  set value {}
  foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq {}} {
    check_fail clock_report "no number in the clock-path slew limit '[string trim $line]'"
  }
  set slew_limit [expr {$slew_limit eq {} ? $value : min($slew_limit, $value)}]
}
if {$slew_limit eq {}} {
  puts "clock-path slew: no limit in $sdc_path"
} else {
  set worst 0.0
  set worst_pin {}
  set over 0
  set no_slew {}
  foreach pin_name [lsort -unique [concat $tree_pins [lmap entry $sinks {lindex $entry 0}]]] {
    set slew [get_property [get_pins $pin_name] slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
      lappend no_slew $pin_name
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $slew_limit} {
      incr over
    }
  }
  puts [format "clock-path slew: %d pins, worst %.1f ps at %s, limit %s ps, %d over" \
    [llength [lsort -unique $tree_pins]] $worst [plain_name $worst_pin] $slew_limit $over]
  if {$over > 0} {
    lappend failures [format "%d clock pins over the %s ps slew limit, worst %.1f ps at %s" $over $slew_limit $worst [plain_name $worst_pin]]
  }
  if {[llength $no_slew] > 0} {
    lappend failures "[llength $no_slew] clock pins without a slew, such as [plain_name [lindex $no_slew 0]]"
  }
}

if {[llength $failures] > 0} {
  check_fail clock_report "$corner [file rootname [file tail $sdc_path]]: [join $failures {; }]"
}
puts "PASS clock_report: $corner [file rootname [file tail $sdc_path]]"
