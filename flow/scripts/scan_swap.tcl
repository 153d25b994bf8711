# Scan swap of every plain flop for its SDFH twin, with SE on scan_en

source $::env(FLOW_DIR)/scripts/common.tcl

load_stage $layout_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  flow_fail "port $scan_enable_port missing or unconnected"
}
set scan_enable_net [$scan_enable getNet]

# Plain flops are told by name, DFF<edge>Q[N]x<size> in the kit.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> plain tag]} {
    continue
  }
  if {![dict exists $scan_map $plain]} {
    lappend kept [list [$inst getName] $master_name]
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $plain]_ASAP7_75t_$tag]
  if {$scan_master eq "NULL"} {
    flow_fail "no scan twin [dict get $scan_map $plain]_ASAP7_75t_$tag for $master_name"
  }

  # The masters differ in their pins, so the flop is built anew under its
  # own name rather than swapped in place.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net

  # Until the chains are stitched each flop shifts into itself, so that no
  # SI pin floats and every shift path is timed from the start.
  set output [$scan_inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}__qn"]
  }
  [$scan_inst findITerm SI] connect [$output getNet]
  incr swapped
}

# Only the asynchronous flops of the reset synchronizers have no scan twin.
set unexpected {}
foreach entry $kept {
  lassign $entry name master_name
  if {![string match DFFASRHQN* $master_name]} {
    lappend unexpected "$name ($master_name)"
  }
}
if {[llength $unexpected] > 0} {
  flow_fail "flops without a scan twin: [join $unexpected {, }]"
}

set out [open $report_dir/scan_swap.rpt w]
puts $out "swapped to scan flops: $swapped"
puts $out "kept (asynchronous reset): [llength $kept]"
foreach entry $kept {
  puts $out "  [join $entry {  }]"
}
close $out
puts [exec cat $report_dir/scan_swap.rpt]

if {$swapped == 0} {
  flow_fail "no flop swapped"
}

write_stage 3_scan_swap
