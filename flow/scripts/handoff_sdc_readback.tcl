# Hand-off constraints read back on the delivered views, one mode at one
# corner, as a timer at the level above would read them: the kit's and the
# macros' libraries, the netlist, the parasitics and the SDC, nothing else.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/handoff_settings.tcl
source $::env(FLOW_DIR)/handoff_sdc_settings.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set figures $::env(HANDOFF_FIGURES)
file mkdir [file dirname $figures]
file delete -force $figures

proc stop {message} {
  set message [string map [list [pwd]/ {}] $message]
  puts "FAIL handoff_sdc_readback $::mode $::corner: $message"
  set out [open $::figures w]
  puts $out "fail\t$message"
  close $out
  exit 1
}

# Views
suppress_msg 1212
if {![dict exists $handoff_corner_libs $corner]} {
  stop "corner '$corner' is none of [dict keys $handoff_corner_libs]"
}
# A library named in HANDOFF_GATE_VIEWS takes the place of the kit's library
# of the same name. The clock gate views written from the kit let the clock
# through a gate whose test enable is held, as sign-off reads it.
set gate_views {}
if {[info exists ::env(HANDOFF_GATE_VIEWS)]} {
  set gate_views $::env(HANDOFF_GATE_VIEWS)
}
set replaced 0
foreach lib [dict get $handoff_corner_libs $corner] {
  set name [regsub {\.gz$} [file tail $lib] {}]
  foreach view $gate_views {
    if {[file tail $view] eq $name} {
      set lib $view
      incr replaced
    }
  }
  read_liberty $lib
}
if {$replaced != [llength $gate_views]} {
  stop "[llength $gate_views] gate views given, [expr {$replaced}] of them replace a library of $corner"
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design_top

# Plain SDC
# The file is evaluated in an interpreter that holds only the SDC commands,
# so a source, a procedure, a variable or a condition stops the read. A
# warning or error from any command (a name that matches nothing, units that
# differ from the libraries') stops it too.
set reader [interp create]
foreach command [$reader eval {info commands}] {
  if {$command ne "rename"} {
    $reader hide $command
  }
}
$reader hide rename
foreach command $handoff_sdc_commands {
  interp alias $reader $command {} $command
}
set channel [open $sdc]
set text [read $channel]
close $channel
# The capture runs its body inside a procedure, so the body names globals.
with_output_to_variable sdc_log {
  set ::status [catch {$::reader eval $::text} ::message ::options]
}
if {$status} {
  stop "not plain SDC in [file tail $sdc]: $message"
}
set problems [regexp -all -inline -line {^\s*(Warning|Error).*$} $sdc_log]
if {[llength $problems] > 0} {
  stop "the SDC read with messages: [lindex $problems 0]"
}
set command_count [regexp -all -line {^\s*[a-z_]+\s} [regsub -all -line {^\s*#.*$} $text {}]]
puts "read $command_count plain SDC commands from [file tail $sdc]"

# The parasitics come after the constraints, since a load set after them is
# not timed until they are read again.
with_output_to_variable spef_log {
  read_spef $::env(HANDOFF_SPEF)
}
set problems [regexp -all -inline -line {^\s*(Warning|Error).*$} $spef_log]
if {[llength $problems] > 0} {
  stop "the parasitics read with [llength $problems] messages, such as: [lindex $problems 0]"
}

# Annotation
# Every driver whose net has a load must have its net in the parasitics. A
# net without a load has no wire and no entry.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unloaded 0
set bare {}
foreach line [split $annotation \n] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set net {}
  if {[get_pins -quiet $name] ne {}} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne {}} {
    set net [get_nets -quiet $name]
  }
  if {$net eq {}} {
    stop "unannotated driver $name has no net"
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated != $unloaded + [llength $bare]} {
  stop "the annotation report was not read: [string range $annotation 0 200]"
}
if {[llength $bare] > 0} {
  stop "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
}
puts "parasitics: every driver with a load annotated, $unloaded drivers without a load"

# Port groups
# Every data port belongs to one group. The clock ports and the test inputs
# under case analysis carry no data path.
set members {}
set grouped {}
dict for {group patterns} $handoff_sdc_port_groups {
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    stop "port group $group matches no port"
  }
  foreach port $ports {
    dict lappend members $group [get_full_name $port]
    lappend grouped [get_full_name $port]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $grouped && $name ni $handoff_sdc_ungrouped_ports} {
    stop "port $name is in no group"
  }
}

# Worst path of every endpoint
# A group's slack is that of its worst endpoint among those whose worst path
# ends at one of its ports or starts at one, the same reckoning as sign-off's
# list of endpoints.
proc endpoint_worst {side} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
      dict set worst $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $worst
}

set port_group {}
dict for {group ports} $members {
  foreach port $ports {
    dict set port_group $port $group
  }
}

set out [open $figures.tmp w]
puts $out "sdc\t$command_count"
puts $out "unloaded\t$unloaded"
puts $out [format "wns\tsetup\t%.3f" [worst_slack -max]]
puts $out [format "wns\thold\t%.3f" [worst_slack -min]]
dict for {port group} $port_group {
  puts $out "member\t$group\t$port"
}
foreach side {max min} {
  set worst [endpoint_worst $side]
  set slacks {}
  dict for {end found} $worst {
    lassign $found value start
    foreach name [list $end $start] {
      if {[dict exists $port_group $name]} {
        set group [dict get $port_group $name]
        if {![dict exists $slacks $group] || $value < [dict get $slacks $group]} {
          dict set slacks $group $value
        }
      }
    }
  }
  foreach group [dict keys $members] {
    set slack none
    if {[dict exists $slacks $group]} {
      set slack [format %.3f [dict get $slacks $group]]
    }
    puts $out "group\t$group\t$side\t$slack"
  }
  dict for {end found} $worst {
    puts $out "endpoint\t$side\t$end"
  }
  puts "$side: [dict size $worst] endpoints"
}
close $out
file rename -force $figures.tmp $figures
puts "wrote [file tail $figures]"
