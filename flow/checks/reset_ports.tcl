# Stream ports after the fall of rst_n, through the synchronizer's clear

source $::env(FLOW_DIR)/checks/common.tcl

set db_path [input_file reset_ports CHECK_DB]
set sdc_path [input_file reset_ports CHECK_SDC]
set corner $::env(CHECK_CORNER)

# One core period, the bound that the constraints give every rst_n path
set drop_limit 1000.0
set ports {s_axis_tready m_tok_valid}

# Libraries of the corner. The SRAM macros have a typical view only.
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
  check_fail reset_ports "corner '$corner' is none of [dict keys $corner_tags]"
}
foreach lib $slow_libs {
  set path [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
  if {![file readable $path]} {
    check_fail reset_ports "$path not readable"
  }
  read_liberty $path
}
foreach lib $macro_libs {
  read_liberty $lib
}

set block [load_design reset_ports $db_path]
set ::clock_tree_built 1
read_sdc $sdc_path

# Parasitics: sign-off's own when its report names this very DEF, else
# extracted from the routed wires
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  set report_path [input_file reset_ports CHECK_SIGNOFF_REPORT]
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
    set spef ""
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from [string map [list [pwd]/ {}] $spef]"
} else {
  source $platform_dir/setRC.tcl
  set rules $kit_dir/rcx_patterns.rules
  if {![file readable $rules]} {
    check_fail reset_ports "$rules not readable"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile extracted reset_ports.spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires"
}
puts "corner $corner, constraints $sdc_path, parasitics $parasitics"

# The timer leaves the clear arcs of the synchronizer flops out by default,
# so the asynchronous drop is timed here with them in.
set ::sta_preset_clear_arcs_enabled 1

set failures 0
foreach port $ports {
  set path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL reset_ports: no timed path from rst_n to $port"
    incr failures
    continue
  }
  set points [get_property $path points]
  set arrival [get_property [lindex $points end] arrival]
  set start_pin [get_full_name [get_property [lindex $points 0] pin]]
  set through {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFFASR* $cell]} {
      lappend through [get_full_name $pin]
    }
  }
  if {![string is double -strict $arrival]} {
    puts "FAIL reset_ports: no arrival at $port"
    incr failures
    continue
  }
  set line [format "rst_n to %-14s %7.1f ps (limit %.0f), from %s through %s" $port $arrival $drop_limit $start_pin [join $through " "]]
  puts $line
  if {[llength $through] == 0} {
    puts "FAIL reset_ports: the path to $port passes no synchronizer flop"
    incr failures
  } elseif {$arrival > $drop_limit} {
    puts "FAIL reset_ports: $port falls [format %.1f $arrival] ps after rst_n, over $drop_limit ps"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "PASS reset_ports: s_axis_tready and m_tok_valid fall within [format %.0f $drop_limit] ps of rst_n at $corner"
