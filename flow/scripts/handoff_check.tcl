# Hand-off views against the final layout

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "FAIL handoff: $message"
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
    fault "$file missing"
  } elseif {[file size $file] == 0} {
    fault "$file empty"
  } else {
    puts [format "%12d  %s" [file size $file] $file]
  }
}

if {[llength $faults] > 0} {
  puts "FAIL handoff: [llength $faults] files missing or empty"
  exit 1
}

# Die from the final DEF
set channel [open $::env(HANDOFF_DEF)]
set units {}
set die {}
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    break
  }
}
close $channel
if {$die eq {}} {
  puts "FAIL handoff: no rectangular DIEAREA in $::env(HANDOFF_DEF)"
  exit 1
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
set shapes {}
set used {}
set channel [open $lef]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set uses $pin SIGNAL
    dict set shapes $pin 0
  } elseif {$pin ne {} && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    dict set uses $pin $use
  } elseif {$pin ne {} && [regexp {^\s*(RECT|POLYGON)\M} $line]} {
    dict incr shapes $pin
  } elseif {$pin ne {} && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin {}
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer ni $used} {
    lappend used $layer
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
  if {[dict get $shapes $name] == 0} {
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
    set count [regexp -all -line {^\s*pin\s*\(} [read_text $model]]
    if {$count != $::env(HANDOFF_PINS)} {
      fault "$model has $count pins, expected $::env(HANDOFF_PINS)"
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
  puts "FAIL handoff: [llength $faults] faults in all"
  exit 1
}
puts "PASS handoff"
