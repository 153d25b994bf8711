# Hand-off views read back at one corner: parasitics, and the timing model
# against the layout's own timing

source $::env(FLOW_DIR)/scripts/handoff_common.tcl

set check handoff_readback_$corner
set faults 0
proc fault {message} {
  incr ::faults
  puts "FAIL $::check: $message"
}

# Parasitics
load_corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)
corner_scenes [dict create func $::env(HANDOFF_SDC)]
set model $::env(HANDOFF_MODEL)
set bare [unannotated_loaded_drivers]
if {[llength $bare] > 0} {
  fault "[llength $bare] loaded drivers without parasitics in [file tail $::env(HANDOFF_SPEF)], such as [lrange $bare 0 4]"
} else {
  puts "parasitics: every loaded driver annotated from [file tail $::env(HANDOFF_SPEF)]"
}
if {$model eq ""} {
  if {$faults > 0} {
    exit 1
  }
  puts "PASS $check: no timing model at this corner"
  exit 0
}

# Model
# A line-wise reading of the Liberty that write_timing_model writes: one
# statement or group head a line, tables continued with a backslash.
proc read_model {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set templates {}
  set pins {}
  set template {}
  set pin {}
  set arc {}
  set table {}
  set values {}
  set depth 0
  set pin_depth -1
  set arc_depth -1
  foreach line $lines {
    if {$table ne {}} {
      append values $line
      if {[string match *)\;* $line]} {
        regexp {values\((.*)\);} $values -> body
        set rows [lmap row [regexp -all -inline {"[^"]*"} $body] {split [string trim $row \"] ,}]
        dict set arc tables $table [list $table_template $rows]
        set table {}
      }
      continue
    }
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
    } elseif {$template ne {} && [regexp {^\s*(variable_[12]|index_[12])\s*[:(]\s*"?([^";)]*)"?} $line -> key value]} {
      dict set templates $template $key [expr {[string match index* $key] ? [split $value ,] : $value}]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set pin_depth $depth
      dict set pins $pin arcs {}
    } elseif {$pin ne {} && [regexp {^\s*timing\(\)} $line]} {
      set arc_depth $depth
      set arc [dict create early 0 tables {}]
    } elseif {$arc ne {} && [regexp {^\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?} $line -> key value]} {
      dict set arc $key $value
    } elseif {$arc ne {} && [regexp {^\s*sdf_cond\s*:} $line]} {
      dict set arc early 1
    } elseif {$arc ne {} && [regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table table_template]} {
      set values {}
      incr depth
      continue
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$template ne {} && [string match *\}* $line]} {
      set template {}
    }
    if {$arc ne {} && $depth <= $arc_depth} {
      dict set pins $pin arcs [concat [dict get $pins $pin arcs] [list $arc]]
      set arc {}
      set arc_depth -1
    }
    if {$pin ne {} && $depth <= $pin_depth} {
      set pin {}
      set pin_depth -1
    }
  }
  return [list $templates $pins]
}

# Linear interpolation, and extrapolation past the ends, in one index
proc interpolate {index values x} {
  set count [llength $index]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set upper 1
  while {$upper < $count - 1 && [lindex $index $upper] < $x} {
    incr upper
  }
  set x0 [lindex $index $upper-1]
  set x1 [lindex $index $upper]
  set y0 [lindex $values $upper-1]
  set y1 [lindex $values $upper]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# A table's value at the given point, a value by variable name
proc table_value {templates table point} {
  lassign $table template rows
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set shape [dict get $templates $template]
  set first [dict get $point [dict get $shape variable_1]]
  if {![dict exists $shape variable_2]} {
    return [interpolate [dict get $shape index_1] [lindex $rows 0] $first]
  }
  set second [dict get $point [dict get $shape variable_2]]
  set column [lmap row $rows {interpolate [dict get $shape index_2] $row $second}]
  interpolate [dict get $shape index_1] $column $first
}

lassign [read_model $model] templates model_pins
puts "model: [dict size $model_pins] pins in [file tail $model]"

# Layout's own timing
# One path report a group and side. The constraint is what the model must
# hold: data delay from the port less clock latency plus the check's own
# time, for setup, and the reverse for hold. Uncertainty is the top's.
proc path_figures {text} {
  set figures {}
  set edges [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4} {
    return {}
  }
  dict set figures launch [lindex $edges 1]
  dict set figures capture [lindex $edges 3]
  dict set figures external 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+input external delay} $text -> external
  if {[info exists external]} {
    dict set figures external $external
  }
  foreach {key pattern} {
    arrival {^\s+(-?[0-9.]+)\s+data arrival time}
    required {^\s+(-?[0-9.]+)\s+data required time}
    uncertainty {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty}
    slack {^\s+(-?[0-9.]+)\s+slack \(}
  } {
    if {![regexp -line $pattern $text -> value]} {
      return {}
    }
    dict set figures $key $value
  }
  return $figures
}

# Inputs are timed to every endpoint inside the block (registers, macros
# and clock gates). With one path an endpoint, at most one path a block
# output ranks ahead of the worst of these.
proc layout_figure {kind options clock} {
  set side [expr {$kind in {setup late through_late} ? "max" : "min"}]
  tee -quiet -variable text [concat report_checks $options [list -path_group $clock -path_delay $side \
    -format full -digits 3 -group_path_count [expr {[llength [all_outputs]] + 1}] -endpoint_path_count 1]]
  set figures {}
  foreach path [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
    if {$kind ni {setup hold} || ![regexp {Endpoint: \S+ \(output port} $path]} {
      set figures [path_figures $path]
      break
    }
  }
  if {$figures eq {}} {
    return {}
  }
  dict with figures {
    set data [expr {$arrival - $launch - $external}]
    set clock_side [expr {$required - $capture - $uncertainty}]
  }
  switch $kind {
    setup {expr {$data - $clock_side}}
    hold {expr {$clock_side - $data}}
    default {set data}
  }
}

# The model's delay arcs carry no derate, and the top applies its own to
# them as to any cell. The constraints' derates are applied to them here.
# Setup and hold constraints already hold the derated paths.
set channel [open $::env(HANDOFF_SDC)]
set sdc_text [read $channel]
close $channel
set derates {}
foreach {-> side value} [regexp -all -inline -line {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $sdc_text] {
  dict set derates $side $value
}
if {[dict size $derates] != 2} {
  fault "no design-wide early and late derates in $::env(HANDOFF_SDC)"
  set derates {early 1.0 late 1.0}
}

proc model_figure {kind names related loads} {
  set type [dict get {setup setup_rising hold hold_rising late rising_edge early rising_edge
    through_late combinational through_early combinational} $kind]
  set tables [expr {$kind in {setup hold} ? {rise_constraint fall_constraint} : {cell_rise cell_fall}}]
  set early [expr {$kind in {early through_early}}]
  set values {}
  foreach name $names {
    if {![dict exists $::model_pins $name]} {
      continue
    }
    foreach arc [dict get $::model_pins $name arcs] {
      if {![dict exists $arc related_pin] || [dict get $arc related_pin] ni $related
          || [dict get $arc timing_type] ne $type
          || ($kind ni {setup hold} && [dict get $arc early] != $early)} {
        continue
      }
      set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 \
        input_net_transition 0.0 total_output_net_capacitance [dict get $loads $name]]
      foreach table $tables {
        if {[dict exists $arc tables $table]} {
          lappend values [table_value $::templates [dict get $arc tables $table] $point]
        }
      }
      dict set ::compared $name,[dict get $arc related_pin] 1
    }
  }
  if {$values eq {}} {
    return {}
  }
  if {$kind in {setup hold}} {
    return [tcl::mathfunc::max {*}$values]
  }
  if {$early} {
    return [expr {[tcl::mathfunc::min {*}$values] * [dict get $::derates early]}]
  }
  expr {[tcl::mathfunc::max {*}$values] * [dict get $::derates late]}
}

set compared {}
set register_clocks [all_registers -clock_pins]
set inputs [all_inputs -no_clocks]
set lines [list [format "%-16s %-9s %-13s %5s %12s %12s %10s" group clock check ports model layout difference]]
foreach {group clock clock_pin patterns} $handoff_port_groups {
  set ports [get_ports $patterns]
  set names [lmap port $ports {get_full_name $port}]
  set direction [lsort -unique [lmap port $ports {get_property $port direction}]]
  set loads {}
  foreach port $ports {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
  if {$direction eq "input"} {
    set checks [list setup [list -from $ports] $clock_pin hold [list -from $ports] $clock_pin]
  } elseif {$direction eq "output"} {
    set checks [list late [list -from $register_clocks -to $ports] $clock_pin \
                     early [list -from $register_clocks -to $ports] $clock_pin]
    # Paths from inputs straight to these outputs, against the model's
    # combinational arcs
    set through [list -from $inputs -to $ports]
    tee -quiet -variable text [concat report_checks $through [list -path_group $clock -format end]]
    if {[regexp {\((MET|VIOLATED)\)} $text]} {
      set related [lmap port $inputs {get_full_name $port}]
      lappend checks through_late $through $related through_early $through $related
    }
  } else {
    fault "$group mixes port directions ($direction)"
    continue
  }
  foreach {kind options related} $checks {
    set expected [layout_figure $kind $options $clock]
    set found [model_figure $kind $names $related $loads]
    if {$expected eq {}} {
      fault "$group: no $kind path on $clock in the layout"
      continue
    }
    if {$found eq {}} {
      fault "$group: no $kind arc in the model"
      continue
    }
    set difference [expr {$found - $expected}]
    lappend lines [format "%-16s %-9s %-13s %5d %12.2f %12.2f %10.2f" $group $clock $kind [llength $ports] $found $expected $difference]
    if {abs($difference) > $handoff_model_tolerance} {
      fault [format "%s %s: model %.2f ps, layout %.2f ps, off by %.2f ps (tolerance %.1f ps)" \
        $group $kind $found $expected $difference $handoff_model_tolerance]
    }
  }
}

# Clock pins: least period, and the tree's earliest and latest arrival,
# whose model arcs carry no derate either
tee -quiet -variable periods {report_clock_min_period}
tee -quiet -variable latencies {report_clock_latency}
set clock_pins {}
foreach {group clock clock_pin patterns} $handoff_port_groups {
  dict set clock_pins $clock $clock_pin
}
dict for {clock clock_pin} $clock_pins {
  set expected {}
  if {[regexp -line "^$clock period_min = (\[-0-9.\]+)" $periods -> period]} {
    dict set expected period $period
  }
  set section {}
  foreach line [split $latencies \n] {
    if {[regexp {^Clock (\S+)} $line -> section]} {
      set edge {}
    } elseif {$section eq $clock && [regexp {^(rise|fall) -> } $line -> edge]} {
    } elseif {$section eq $clock && $edge eq "rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $line -> early late]} {
      dict set expected tree_early $early
      dict set expected tree_late $late
      break
    }
  }
  set found {}
  if {[dict exists $model_pins $clock_pin]} {
    foreach arc [dict get $model_pins $clock_pin arcs] {
      set type [dict get $arc timing_type]
      set point {related_pin_transition 0.0 input_net_transition 0.0}
      if {$type eq "minimum_period"} {
        dict set found period [table_value $templates [dict get $arc tables rise_constraint] $point]
      } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
        set side [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]
        dict set found tree_$side [expr {[table_value $templates [dict get $arc tables cell_rise] $point] * [dict get $derates $side]}]
      }
    }
  }
  foreach kind {period tree_early tree_late} {
    if {![dict exists $expected $kind] || ![dict exists $found $kind]} {
      fault "$clock_pin: no $kind in [expr {[dict exists $expected $kind] ? "the model" : "the layout's report"}]"
      continue
    }
    set difference [expr {[dict get $found $kind] - [dict get $expected $kind]}]
    lappend lines [format "%-16s %-9s %-13s %5d %12.2f %12.2f %10.2f" $clock_pin $clock $kind 1 \
      [dict get $found $kind] [dict get $expected $kind] $difference]
    set tolerance [expr {$kind eq "period" ? $handoff_period_tolerance : $handoff_model_tolerance}]
    if {abs($difference) > $tolerance} {
      fault [format "%s %s: model %.2f ps, layout %.2f ps, off by %.2f ps (tolerance %.1f ps)" \
        $clock_pin $kind [dict get $found $kind] [dict get $expected $kind] $difference $tolerance]
    }
  }
}
puts [join $lines \n]

# Every arc of the model belongs to a compared group
set left {}
dict for {name pin} $model_pins {
  foreach arc [dict get $pin arcs] {
    if {![dict exists $arc related_pin]} {
      continue
    }
    set related [dict get $arc related_pin]
    if {$related eq $name || [dict exists $compared $name,$related] || $name in $handoff_unchecked_ports} {
      continue
    }
    lappend left "$name ([dict get $arc timing_type] on $related)"
  }
}
if {[llength $left] > 0} {
  fault "[llength $left] model arcs in no compared group, such as [lrange [lsort -unique $left] 0 4]"
}
puts "model arcs left out by design: [lsort [lmap name $handoff_unchecked_ports {
  expr {[dict exists $model_pins $name] ? "$name ([llength [dict get $model_pins $name arcs]] arcs)" : "$name (none)"}}]]"

if {$faults > 0} {
  puts "FAIL $check: $faults faults"
  exit 1
}
puts "PASS $check: model within $handoff_model_tolerance ps of the layout in every port group and clock (least period within $handoff_period_tolerance ps)"
