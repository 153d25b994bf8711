# Shared set-up of the stages from the clock tree on

source $::env(FLOW_DIR)/scripts/common.tcl
source $::env(FLOW_DIR)/route_settings.tcl

# Every library of both corners is read once, and each scene takes its own.
proc read_corner_libraries {} {
  set files {}
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      if {[lsearch -exact $files $lib] < 0} {
        lappend files $lib
      }
    }
  }
  foreach lib $files {
    read_liberty $lib
  }
}

# Same rule as read_constraints: a line that matches nothing stops the flow.
proc read_mode_constraints {mode sdc} {
  if {![file readable $sdc]} {
    flow_fail "constraints $sdc not readable"
  }
  if {[catch {tee -variable sdc_log [list read_sdc -mode $mode $sdc]} message]} {
    flow_fail "read_sdc $sdc: $message"
  }
  set misses {}
  foreach line [split $sdc_log \n] {
    if {[regexp {\[(ERROR|WARNING) STA-[0-9]+\].*(not found|does nothing|empty)} $line]
        || [regexp {\[ERROR } $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    puts [join $misses \n]
    flow_fail "[llength $misses] constraint lines in $sdc match nothing"
  }
}

# Scenes are named MODE_CORNER. The constraints are read after the scenes
# exist, so that port budgets count from the tree at both corners.
proc read_modes {modes} {
  foreach mode $modes {
    set_mode $mode
    dict for {corner libs} $::corner_libs {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
  }
  foreach mode $modes {
    read_mode_constraints $mode [dict get $::mode_sdcs $mode]
  }
  set_mode [lindex $modes 0]
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Repair of the test nets
# The mode constraints hold the test inputs constant, so the timer gives
# their nets no slew and repair passes them by, while sign-off judges their
# slew. For this repair the constants are lifted in every mode, and set
# again afterwards.
proc repair_test_nets {modes} {
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports [dict keys [dict get $::test_input_values $mode]]]
  }
  repair_design -slew_margin $::slew_margin
  foreach mode $modes {
    set_mode $mode
    dict for {port value} [dict get $::test_input_values $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  set_mode [lindex $modes 0]
}

proc load_layout {odb modes} {
  read_corner_libraries
  read_db $odb
  read_modes $modes
}

proc scenes_of_mode {mode} {
  lmap corner [dict keys $::corner_libs] {string cat ${mode}_ $corner}
}

# Clock arrival at a pin, midway between early and late as sign-off takes it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc clock_gate_instance {inst} {
  string match $::clock_gate_pattern [[$inst getMaster] getName]
}

# Register clock pins of one clock: macros and clock gates are left out,
# since they are no leaves of the tree.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [clock_gate_instance $inst]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Trunk buffers in path order, with their output arrival at each corner
proc trunk_report {mode file} {
  set block [ord::get_db_block]
  set trunk {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_trunk_([0-9]+)_buf$} [$inst getName] -> index]} {
      lappend trunk [list $index $inst]
    }
  }
  set tap [$block findInst clk_tap_buf]
  if {$tap eq "NULL"} {
    flow_fail "no clock tap buffer clk_tap_buf"
  }
  set lines {}
  foreach inst [concat [lmap entry [lsort -integer -index 0 $trunk] {lindex $entry 1}] [list $tap]] {
    set box [$inst getBBox]
    set line [format "  %-16s %8.2f %8.2f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
    foreach scene [scenes_of_mode $mode] {
      append line [format "  %s %6.1f ps" $scene [clock_arrival [get_pins [$inst getName]/Y] $scene]]
    }
    lappend lines $line
  }
  set out [open $file a]
  puts $out "Trunk buffers, arrival at their outputs"
  puts $out [join $lines \n]
  puts $out ""
  close $out
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [macro_instances] {
    lappend pins [get_pins [$inst getName]/$::sram_clock_pin]
  }
  return $pins
}

# Insertion delay and skew of a clock at every corner of the mode, and the
# lead of the SRAM clock pins over the mean register arrival.
proc clock_tree_report {clock mode file} {
  set registers [register_clock_pins $clock]
  set lines [list [format "%-10s %-8s %10s %10s %10s %10s %8s" clock scene first last mean skew pins]]
  set figures {}
  foreach scene [scenes_of_mode $mode] {
    set times {}
    foreach pin $registers {
      set time [clock_arrival $pin $scene]
      if {$time ne {}} {
        lappend times $time
      }
    }
    if {[llength $times] == 0} {
      flow_fail "no register arrival of $clock in $scene"
    }
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-10s %-8s %10.1f %10.1f %10.1f %10.1f %8d" $clock $scene $first $last $mean [expr {$last - $first}] [llength $times]]
    dict set figures $scene [list $first $last $mean]
  }
  set out [open $file a]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
  return $figures
}

proc sram_clock_report {mean_by_scene file} {
  set lines [list [format "%-52s %-10s %10s %10s" sram scene arrival lead]]
  set leads {}
  dict for {scene figures} $mean_by_scene {
    set mean [lindex $figures 2]
    foreach pin [sram_clock_pins] {
      set time [clock_arrival $pin $scene]
      if {$time eq {}} {
        flow_fail "[get_full_name $pin] has no clock arrival in $scene"
      }
      set lead [expr {$mean - $time}]
      lappend leads $lead
      lappend lines [format "%-52s %-10s %10.1f %10.1f" [get_full_name $pin] $scene $time $lead]
    }
  }
  set out [open $file a]
  puts $out [join $lines \n]
  close $out
  return $leads
}

# Slack by scene, size and time of a stage
proc stage_figures {stage file {extra {}}} {
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set fill 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      incr fill
    } elseif {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set lines [list "stage          $stage" "instances      $instances ([expr {$instances - $fill}] without fill)"]
  lappend lines [format "cell area      %.1f um2 (without fill)" $area]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set wns [sta::worst_slack -max -scene $scene]
    set tns [sta::total_negative_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    lappend lines [format "%-14s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $scene $wns $tns $hold]
  }
  foreach {name value} $extra {
    lappend lines [format "%-14s %s" $name $value]
  }
  lappend lines [format "wall time      %.0f s" [elapsed_run_time]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}

# Marker count of the sign-off form of the router's checker, which adds
# off-track and width table faults to the router's own rules
proc drc_markers {file} {
  file delete $file
  drt::check_drc -output_file $file
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

proc check_supplies {} {
  connect_supplies
  set missing [unconnected_supply_pins]
  if {[llength $missing] > 0} {
    flow_fail "[llength $missing] supply pins unconnected, such as [lrange $missing 0 4]"
  }
}

proc check_legal_placement {file} {
  if {[catch {check_placement -verbose -report_file_name $file} message]} {
    flow_fail "check_placement: $message"
  }
}

# Once the tree is built, the port budgets carry a reference pin, and check_setup
# then lists the unread inputs (no loads) as unconstrained endpoints. Those
# are left out here, and every other endpoint fails as in fail_on_unconstrained.
proc fail_on_unconstrained_loads {file} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set unread {}
  set missing {}
  foreach line [split $setup_log \n] {
    set name [string trim $line]
    if {$name eq {} || [string match *unconstrained* $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port ne {} && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    } else {
      lappend missing $name
    }
  }
  set out [open $file w]
  puts $out "unread inputs left out: [llength $unread]"
  puts $out [join $unread \n]
  puts $out "\nunconstrained endpoints: [llength $missing]"
  puts $out [join $missing \n]
  close $out
  if {[llength $missing] > 0} {
    puts [join $missing \n]
    flow_fail "[llength $missing] unconstrained endpoints, see $file"
  }
}
