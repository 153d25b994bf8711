# Hand-off views against the final layout: files, ports, the abstract's
# pins and blockages, and the model constraints

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "FAIL handoff_views_check: $message"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Files
foreach file $::env(HANDOFF_FILES) {
  if {![file exists $file]} {
    fault "[string map [list [pwd]/ {}] $file] missing"
  } elseif {[file size $file] == 0} {
    fault "[string map [list [pwd]/ {}] $file] empty"
  } else {
    puts [format "%12d  %s" [file size $file] [string map [list [pwd]/ {}] $file]]
  }
}

if {[llength $faults] > 0} {
  puts "FAIL handoff_views_check: [llength $faults] files missing or empty"
  exit 1
}

# Routed design from the DEF: die, pin shapes and the layers that carry wires
proc transform {orient x y} {
  switch $orient {
    N {list $x $y}
    S {list [expr {-$x}] [expr {-$y}]}
    E {list [expr {-$y}] $x}
    W {list $y [expr {-$x}]}
    FN {list [expr {-$x}] $y}
    FS {list $x [expr {-$y}]}
    FE {list $y $x}
    FW {list [expr {-$y}] [expr {-$x}]}
  }
}

proc rect_key {layer x1 y1 x2 y2} {
  format "%s %.3f %.3f %.3f %.3f" $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
    [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

set channel [open $::env(HANDOFF_DEF)]
set units {}
set die {}
set section {}
set statement {}
set def_pins {}
set wired {}
set components 0
while {[gets $channel line] >= 0} {
  if {$section eq {}} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    }
    if {[regexp {^COMPONENTS (\d+)} $line -> components]} {
      continue
    }
    regexp {^(PINS|NETS|SPECIALNETS) } $line -> section
    continue
  }
  if {[regexp "^END $section" $line]} {
    set section {}
    continue
  }
  if {$section ne "PINS"} {
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
      dict set wired $layer 1
    }
    continue
  }
  append statement " $line"
  if {![string match *\;* $line]} {
    continue
  }
  regexp {^\s*-\s+(\S+)} $statement -> name
  set shapes {}
  foreach port [lrange [split [string map {"+ PORT" \x01} $statement] \x01] 1 end] {
    if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)} $port -> px py orient]} {
      continue
    }
    foreach {-> layer ax ay bx by} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
      lassign [transform $orient $ax $ay] x1 y1
      lassign [transform $orient $bx $by] x2 y2
      lappend shapes [rect_key $layer [expr {double($x1 + $px) / $units}] [expr {double($y1 + $py) / $units}] \
        [expr {double($x2 + $px) / $units}] [expr {double($y2 + $py) / $units}]]
    }
  }
  dict set def_pins [string map {\\ {}} $name] [lsort $shapes]
  set statement {}
}
close $channel
if {$die eq {}} {
  puts "FAIL handoff_views_check: no rectangular DIEAREA in $::env(HANDOFF_DEF)"
  exit 1
}
if {[dict size $def_pins] == 0 || [dict size $wired] == 0} {
  puts "FAIL handoff_views_check: no pins or no wires read from $::env(HANDOFF_DEF)"
  exit 1
}
# Every cell has its pins and rails on M1, which the nets' wiring does not name.
if {$components > 0} {
  dict set wired M1 1
}

# Port bits of the final netlist
set ports {}
set channel [open $::env(HANDOFF_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> msb lsb name]} {
    if {$msb eq {}} {
      lappend ports $name
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports $name\[$bit\]
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $channel
if {[llength $ports] != $::env(HANDOFF_PINS)} {
  fault "netlist has [llength $ports] port bits, expected $::env(HANDOFF_PINS)"
}

# Abstract
set lef $::env(HANDOFF_LEF)
set size {}
set pin {}
set uses {}
set lef_pins {}
set obstructions {}
set used {}
set in_obs 0
set layer {}
set channel [open $lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set uses $pin SIGNAL
    dict set lef_pins $pin {}
  } elseif {$pin ne {} && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set uses $pin $use
  } elseif {$pin ne {} && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    dict set lef_pins $pin [lsort [dict get $lef_pins $pin]]
    set pin {}
  } elseif {[regexp {^\s*OBS\M} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer ni $used} {
    lappend used $layer
  }
  if {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$pin ne {}} {
      dict lappend lef_pins $pin [rect_key $layer $x1 $y1 $x2 $y2]
    } elseif {$in_obs} {
      dict lappend obstructions $layer [rect_key $layer $x1 $y1 $x2 $y2]
    }
  } elseif {($pin ne {} || $in_obs) && [regexp {^\s*POLYGON\M} $line]} {
    fault "polygon in [expr {$pin ne {} ? "pin $pin" : "the obstructions"}], which this check does not read"
  }
}
close $channel

if {$size eq {}} {
  fault "no SIZE in $lef"
} elseif {abs([lindex $size 0] - [lindex $die 0]) > 0.0005 || abs([lindex $size 1] - [lindex $die 1]) > 0.0005} {
  fault "SIZE [lindex $size 0] by [lindex $size 1] differs from the die, [lindex $die 0] by [lindex $die 1]"
}

set signal_pins {}
dict for {name use} $uses {
  if {[llength [dict get $lef_pins $name]] == 0} {
    fault "pin $name has no shape"
  }
  if {$use eq "SIGNAL"} {
    lappend signal_pins $name
  }
}
if {[llength $signal_pins] != $::env(HANDOFF_PINS)} {
  fault "[llength $signal_pins] signal pins in $lef, expected $::env(HANDOFF_PINS)"
}
set missing {}
foreach port $ports {
  if {$port ni $signal_pins} {
    lappend missing $port
  }
}
set extra {}
foreach name $signal_pins {
  if {$name ni $ports} {
    lappend extra $name
  }
}
if {[llength $missing] > 0} {
  fault "[llength $missing] port bits without a pin, such as [lrange $missing 0 4]"
}
if {[llength $extra] > 0} {
  fault "[llength $extra] pins that are no port bit, such as [lrange $extra 0 4]"
}
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $uses $name] || [dict get $uses $name] ne $use} {
    fault "no supply pin $name of use $use"
  }
}
if {[dict size $uses] != [llength $signal_pins] + 2} {
  fault "[expr {[dict size $uses] - [llength $signal_pins]}] pins that are no signal, expected VDD and VSS"
}

# Pin shapes, layer and place, against the routed pins
set moved {}
dict for {name shapes} $lef_pins {
  if {![dict exists $def_pins $name]} {
    fault "pin $name of the abstract is not in the DEF"
  } elseif {$shapes ne [dict get $def_pins $name]} {
    lappend moved $name
  }
}
dict for {name shapes} $def_pins {
  if {![dict exists $lef_pins $name]} {
    fault "pin $name of the DEF is not in the abstract"
  }
}
if {[llength $moved] > 0} {
  set first [lindex $moved 0]
  fault "[llength $moved] pins whose shapes differ from the DEF, such as $first:\
    abstract [lrange [dict get $lef_pins $first] 0 1], DEF [lrange [dict get $def_pins $first] 0 1]"
}

# Blockages: every metal that the routed design uses is blocked over the
# whole die, and no other
set die_key [format "%.3f %.3f %.3f %.3f" 0.0 0.0 {*}$die]
set metals [lsort [lmap layer [dict keys $wired] {expr {[regexp {^M\d+$} $layer] ? $layer : [continue]}}]]
set blocked {}
dict for {layer rects} $obstructions {
  if {![regexp {^M\d+$} $layer]} {
    continue
  }
  lappend blocked $layer
  if {[lsearch -exact [lmap rect $rects {lrange $rect 1 end}] $die_key] < 0} {
    fault "$layer is blocked only in part, not over the die ($die_key)"
  }
}
set blocked [lsort $blocked]
if {$blocked ne $metals} {
  fault "blocked metals {$blocked} differ from the metals of the routed design {$metals}"
}
puts "pins: [dict size $lef_pins] of the abstract at the DEF's layer and place; blocked metals $blocked"

# Layers of the seven-layer technology LEF, M7 at the top
set stack {}
set channel [open $::env(HANDOFF_TECH_LEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    lappend stack $layer
  }
}
close $channel
foreach layer $used {
  if {$layer ni $stack} {
    fault "layer $layer in $lef is not in the seven-layer stack"
  }
}
puts "abstract: SIZE $size, [llength $signal_pins] signal pins and [dict size $uses] in all, layers [lsort $used]"

# Timing models
foreach model $::env(HANDOFF_MODELS) {
  if {[file exists $model] && [file size $model] > 0} {
    set names [lsort [lmap {-> name} [regexp -all -inline -line {^\s*pin\s*\("?([^")]+)"?\)} [read_text $model]] {set name}]]
    if {$names ne [lsort $ports]} {
      fault "pins of $model differ from the netlist's port bits ([llength $names] against [llength $ports])"
    }
  }
}

# Model constraints
foreach sdc $::env(HANDOFF_MODEL_SDCS) {
  if {[file exists $sdc] && [regexp -line {^\s*set_driving_cell\M} [read_text $sdc]]} {
    fault "$sdc still sets a driving cell"
  }
}

if {[llength $faults] > 0} {
  puts "FAIL handoff_views_check: [llength $faults] faults in all"
  exit 1
}
puts "PASS handoff_views_check: every view present, pins and blockages true to the DEF"
