# Shared set-up of the hand-off sessions, one corner each

source $::env(FLOW_DIR)/scripts/route_common.tcl
source $::env(FLOW_DIR)/handoff_settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
if {![dict exists $handoff_corner_libs $corner]} {
  flow_fail "corner '$corner' is none of [dict keys $handoff_corner_libs]"
}

# Only this corner's libraries are read. With several corners in one session
# the fast corner took the slow corner's clock arrival.
proc load_corner {odb spef} {
  foreach lib [dict get $::handoff_corner_libs $::corner] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_db $odb
  read_spef -name $::corner $spef
}

# Scenes are named MODE_CORNER, one a mode, and the constraints are read
# after the parasitics, so that port budgets count from the extracted tree.
proc corner_scenes {mode_sdcs} {
  dict for {mode sdc} $mode_sdcs {
    set_mode $mode
    define_scene ${mode}_$::corner -mode $mode -liberty [dict get $::handoff_corner_libs $::corner] -spef $::corner
  }
  dict for {mode sdc} $mode_sdcs {
    read_mode_constraints $mode $sdc
  }
  set_mode [lindex [dict keys $mode_sdcs] 0]
}

# A driver whose net has no load has no wire either, so it stays unannotated
# and is left out.
proc unannotated_loaded_drivers {} {
  tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq {}} {
      set driver [get_ports -quiet $name]
    }
    if {$driver ne {} && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  return $bare
}

proc append_text {file text} {
  set out [open $file a]
  puts $out $text
  close $out
}

# Nominal condition in a Liberty file's header
proc library_nominal {lib name} {
  set channel [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $channel
  }
  set header [read $channel 20000]
  close $channel
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)" $header -> value]} {
    flow_fail "no $name in $lib"
  }
  return $value
}
