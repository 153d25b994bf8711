# Hand-off constraints of one mode: the sign-off SDC with every port
# delay's reference resolved to a register clock pin of the final layout
#
# tclsh handoff_sdc.tcl SIGNOFF_SDC OUTPUT SIGNOFF_TIMING_DIR LATENCY_TABLE...

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/handoff_settings.tcl
source $::env(FLOW_DIR)/handoff_sdc_settings.tcl

proc fail {message} {
  puts "FAIL handoff_sdc: $message"
  exit 1
}

if {[llength $argv] < 4} {
  fail "usage: handoff_sdc.tcl SIGNOFF_SDC OUTPUT SIGNOFF_TIMING_DIR LATENCY_TABLE..."
}
lassign $argv source_sdc output_sdc signoff_timing
# Names as the checkout sees them, for the file and the log
proc shown {path} {
  if {[file pathtype $path] ne "absolute"} {
    return $path
  }
  string map [list [pwd]/ {}] $path
}
set tables [lrange $argv 3 end]

# Clock arrivals
# arrival: clock -> corner -> pin -> {early late} in ps, with the corners in
# the order of the tables
set arrival {}
set gated_pins {}
set corners {}
foreach table $tables {
  set channel [open $table]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]
        || ![string is double -strict [lindex $fields 5]] || [lindex $fields 6] ni {0 1}} {
      fail "[file tail $table]:$number: not an arrival line: $line"
    }
    lassign $fields mode corner clock pin early late gated
    if {$corner ni $corners} {
      lappend corners $corner
    }
    dict set arrival $clock $corner $pin [list $early $late]
    dict set gated_pins $pin $gated
  }
  close $channel
}
if {[dict size $arrival] == 0} {
  fail "no clock arrivals in the tables"
}

# Sign-off's reference registers
# Sign-off counts the port delays at each corner from the register whose
# midway arrival is nearest the mean of its clock's registers there, a -max
# delay from that register's late arrival and a -min delay from its early
# one. Its run names the register of each clock at each corner.
set signoff_corners {slow SS typical TT fast FF}
set signoff_pins {}
foreach corner $corners {
  if {![dict exists $signoff_corners $corner]} {
    fail "corner $corner has no sign-off name"
  }
  set facts $signoff_timing/[dict get $signoff_corners $corner]/sta.tsv
  if {![file readable $facts]} {
    fail "sign-off's timing facts of $corner not found: run make signoff on this layout first"
  }
  set channel [open $facts]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      if {[llength $fields] != 4} {
        fail "not a reference line in sign-off's facts of $corner: $line"
      }
      dict set signoff_pins [lindex $fields 1] $corner [lindex $fields 2]
    }
  }
  close $channel
}

# Reference pin of each clock
# That register differs between corners, so the file names the one whose
# early and late arrivals stay nearest to those of sign-off's register at
# every corner. Registers below a clock gate count too, since sign-off
# times through a gate whose test enable is held.
set reference {}
dict for {clock by_corner} $arrival {
  if {[dict keys $by_corner] ne $corners} {
    fail "$clock is timed at [dict keys $by_corner], not at every corner of $corners"
  }
  if {![dict exists $signoff_pins $clock]} {
    continue
  }
  set pins [lsort [dict keys [dict get $by_corner [lindex $corners 0]]]]
  foreach corner $corners {
    if {![dict exists $signoff_pins $clock $corner]} {
      fail "sign-off names no reference register of $clock at $corner"
    }
    set target [dict get $signoff_pins $clock $corner]
    if {![dict exists $by_corner $corner $target]} {
      fail "sign-off's reference register $target of $clock is not among the arrivals at $corner"
    }
  }
  set best {}
  set best_distance {}
  foreach pin $pins {
    set distance 0.0
    foreach corner $corners {
      lassign [dict get $by_corner $corner $pin] early late
      lassign [dict get $by_corner $corner [dict get $signoff_pins $clock $corner]] target_early target_late
      set distance [expr {max($distance, abs($early - $target_early), abs($late - $target_late))}]
    }
    if {$best eq {} || $distance < $best_distance} {
      set best $pin
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    fail "$clock reaches no register"
  }
  dict set reference $clock [dict create pin $best distance $best_distance]
}

# Reading the sign-off SDC
# The file is taken a whole command at a time. Only the forms that it
# uses are understood, and anything else stops the script, so that no flow
# construct can pass into the hand-off unresolved.
set channel [open $source_sdc]
set lines [split [read $channel] \n]
close $channel

set values {}
set used_clocks {}
set out_lines {}
set header_done 0

proc substitute {text number} {
  global values reference used_clocks
  set result $text
  foreach name [lsort -decreasing [dict keys $values]] {
    set value [dict get $values $name]
    set result [string map [list "\{*\}\$$name" $value "\$$name" $value] $result]
  }
  if {[string first \$ [regsub -all {\{[^\{\}]*\}} $result {}]] >= 0} {
    fail "line $number: a variable that the script does not know: $text"
  }
  return $result
}

proc emit_command {text number} {
  global handoff_sdc_commands out_lines
  regexp {^\s*(\S+)} $text -> command
  if {$command ni $handoff_sdc_commands} {
    fail "line $number: $command is not a plain SDC command"
  }
  lappend out_lines $text
}

set number 0
set pending {}
set start 0
foreach line $lines {
  incr number
  if {$pending eq {}} {
    set start $number
    if {[regexp {^\s*(#|$)} $line]} {
      lappend out_lines $line
      continue
    }
  }
  append pending $line \n
  if {![info complete $pending]} {
    continue
  }
  set text [string trimright $pending \n]
  set pending {}
  set words [string trim $text]

  if {[regexp {^source\s} $words]} {
    continue
  }
  if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $words -> name clock]} {
    if {![dict exists $reference $clock]} {
      fail "line $start: no clock arrivals of $clock"
    }
    dict set values $name "-clock \[get_clocks $clock\] -reference_pin \[get_pins \{[dict get $reference $clock pin]\}\]"
    if {$clock ni $used_clocks} {
      lappend used_clocks $clock
    }
    continue
  }
  if {[regexp {^set\s+(\w+)\s+(\[.*\])$} $words -> name value]} {
    dict set values $name [substitute $value $start]
    continue
  }
  if {[regexp {^if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{(.*)\}$} $words -> body]} {
    # The layout has its tree, so the clocks are propagated.
    foreach inner [split [string trim $body] \n] {
      emit_command [string trim $inner] $start
    }
    continue
  }
  emit_command [substitute $text $start] $start
}
if {$pending ne {}} {
  fail "the last command is not complete"
}
if {[llength $used_clocks] == 0} {
  fail "[shown $source_sdc] sets no port delay from at_mean_arrival"
}

# Header
# Units and analysis first, then where each clock's port delays count from,
# with the arrivals at that pin and at sign-off's register of each corner.
set script flow/scripts/handoff_sdc.tcl
set header [list "# Written by $script from [shown $source_sdc] and the final layout's clock arrivals" \
  "" "set_units -time ps -capacitance fF" "" \
  "# Sign-off times with on-chip variation." \
  "set_operating_conditions -analysis_type on_chip_variation" ""]
lappend header "# Port delays count from the clock arrival at one register clock pin:" \
  "# a -max delay from its late arrival, a -min delay from its early one." \
  "# Arrivals in ps, early/late, on sign-off's parasitics, against the register" \
  "# from which sign-off's run counts at each corner:"
foreach clock $used_clocks {
  set pin [dict get $reference $clock pin]
  lappend header "#   $clock: $pin[expr {[dict get $gated_pins $pin] ? " (below a clock gate)" : ""}]"
  foreach corner $corners {
    set target [dict get $signoff_pins $clock $corner]
    lassign [dict get $arrival $clock $corner $pin] early late
    lassign [dict get $arrival $clock $corner $target] target_early target_late
    lappend header [format "#     %-8s %7.2f/%7.2f, sign-off's %7.2f/%7.2f at %s" $corner $early $late \
      $target_early $target_late $target]
  }
}
lappend header ""

# The sign-off SDC's title line comes first after the header.
set body {}
foreach line $out_lines {
  if {[string trim $line] eq "" && [llength $body] && [string trim [lindex $body end]] eq ""} {
    continue
  }
  lappend body $line
}
while {[llength $body] && [string trim [lindex $body end]] eq ""} {
  set body [lrange $body 0 end-1]
}
set channel [open $output_sdc.tmp w]
puts $channel [join [concat $header $body] \n]
close $channel
file rename -force $output_sdc.tmp $output_sdc
foreach clock $used_clocks {
  puts [format "%s: %s, at most %.2f ps from sign-off's register at %s" $clock \
    [dict get $reference $clock pin] [dict get $reference $clock distance] [join $corners ", "]]
}
puts "wrote [shown $output_sdc]"
