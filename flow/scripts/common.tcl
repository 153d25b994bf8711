# Shared set-up of the layout stages

source $::env(FLOW_DIR)/settings.tcl

set layout_dir $::env(LAYOUT_DIR)
set report_dir $::env(REPORT_DIR)
file mkdir $layout_dir $report_dir

set_thread_count $::env(THREADS)

proc flow_fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc read_slow_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

proc read_platform_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc load_stage {odb} {
  read_slow_libraries
  read_db $odb
}

# The flow stops on any constraint that names an object the design lacks,
# since such a line constrains nothing and hides the gap.
proc read_constraints {} {
  set sdc $::env(SDC_FILE)
  if {![file readable $sdc]} {
    flow_fail "constraints $sdc not readable"
  }
  if {[catch {tee -variable sdc_log [list read_sdc $sdc]} message]} {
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
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc unconnected_supply_pins {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend missing [$iterm getName]
      }
    }
  }
  return $missing
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc report_timing_summary {file} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -digits 1 >> $file
}

proc fail_on_unconstrained {file} {
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
  set out [open $file w]
  puts $out $setup_log
  close $out
  if {[regexp -nocase {unconstrained} $setup_log]} {
    puts $setup_log
    flow_fail "unconstrained endpoints, see $file"
  }
}

proc cells_of_master {master_name} {
  get_cells -quiet -filter "ref_name == $master_name" *
}

# Walker loop legs at the slow corner. Each leg of the tree step runs from a
# register or macro to the next one, so each gets its own worst path.
proc report_walker_legs {file} {
  set walker_registers {}
  foreach cell [all_registers -cells] {
    if {[string match "$::walker_hierarchy.*" [get_full_name $cell]]} {
      lappend walker_registers $cell
    }
  }
  lassign $::walker_macro_masters node_master history_master
  set node_banks [cells_of_master $node_master]
  set history_banks [cells_of_master $history_master]
  set registers [all_registers -cells]
  if {[llength $walker_registers] == 0 || [llength $node_banks] == 0 || [llength $history_banks] == 0} {
    flow_fail "walker loop not found: [llength $walker_registers] walker registers, [llength $node_banks] node banks, [llength $history_banks] history banks"
  }

  set legs [list \
    "registers to node banks" [list -from $registers -to $node_banks] \
    "node banks to registers" [list -from $node_banks -to $registers] \
    "registers to history banks" [list -from $registers -to $history_banks] \
    "history banks to registers" [list -from $history_banks -to $registers] \
    "walker registers to registers" [list -from $walker_registers -to $registers] \
    "registers to walker registers" [list -from $registers -to $walker_registers]]

  set summary {}
  set details {}
  foreach {leg options} $legs {
    tee -quiet -variable text [concat [list report_checks -path_delay max -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1] $options]
    set slack "none"
    regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack
    lappend summary [format "%-36s %10s" $leg $slack]
    append details "\n==== $leg\n$text"
  }
  set out [open $file w]
  puts $out [format "%-36s %10s" "leg" "slack (ps)"]
  puts $out [join $summary \n]
  puts $out $details
  close $out
  puts [join $summary \n]
}
