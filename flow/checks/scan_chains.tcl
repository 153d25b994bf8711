# Scan chains traced in the database, with the netlist and cell models for the shift simulation

source $::env(FLOW_DIR)/checks/common.tcl

set block [load_design scan_chains [input_file scan_chains CHECK_DB]]
if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
  check_fail scan_chains "CHECK_OUT is not set"
}
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir/cells

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_inverter {master_name} {
  regexp {^(INV|CKINV)} $master_name
}

proc is_buffer {master_name} {
  regexp {^(BUF|HB|CKBUF)} $master_name
}

# Clock polarity of a pin: 1 where the clock port's rising edge arrives as
# a rising edge. Clock gates pass the edge as it is.
proc clock_polarity {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {!$inverted}]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $master_name] || [is_inverter $master_name]} {
      set input [$inst findITerm A]
      set inverted [expr {$inverted ^ [is_inverter $master_name]}]
    } else {
      break
    }
    set net [$input getNet]
  }
  check_fail scan_chains "no clock port behind [plain_name [$iterm getName]]"
}

# Next element of a chain from a net: a scan input, a lockup latch or the
# chain's output port, found through buffers and inverters, hold buffers
# included. A chain net also feeds logic, so every branch is followed and
# exactly one element must turn up.
proc chain_step {net out_port} {
  set frontier [list [list $net 0]]
  for {set level 0} {$level < 64 && [llength $frontier] > 0} {incr level} {
    set found {}
    set next {}
    foreach entry $frontier {
      lassign $entry candidate inverted
      foreach bterm [$candidate getBTerms] {
        if {[$bterm getName] eq $out_port} {
          lappend found [list port NULL $inverted NULL]
        }
      }
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
          lappend found [list flop $inst $inverted [[$inst findITerm QN] getNet]]
        } elseif {$pin eq "D" && [regexp {^D[HL]Lx} $master_name]} {
          lappend found [list latch $inst $inverted [[$inst findITerm Q] getNet]]
        } elseif {$pin eq "A" && ([is_buffer $master_name] || [is_inverter $master_name])} {
          set output [$inst findITerm Y]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [is_inverter $master_name]}]]
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    if {[llength $found] > 1} {
      return [list fork NULL 0 NULL]
    }
    set frontier $next
  }
  return {}
}

# Chains
# Times are in shift cycles from a rising edge: the pattern bit is driven
# at 0.5 and each element passes it on at its own edge or phase.
# Spare flops are scan flops kept off the chains, with scan input and enable
# tied, and are counted apart.
set scan_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    if {[string match "${spare_prefix}_*" [$inst getName]]} {
      dict set spare_flops [$inst getName] 1
    } else {
      incr scan_flops
    }
  }
}

set plusargs [list "+chains=$scan_chains"]
set report {}
set faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port "$scan_out_port\[$chain\]"
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    lappend faults "chain $chain has no ports"
    continue
  }
  set net [$in_port getNet]
  set inverted 0
  set ready 0.5
  set flops 0
  set latches 0
  set last scan_in
  set visited [dict create]
  while 1 {
    set step [chain_step $net $out_port]
    if {$step eq {}} {
      lappend faults "chain $chain breaks after $last"
      break
    }
    lassign $step kind inst step_inverted next_net
    set inverted [expr {$inverted ^ $step_inverted}]
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "fork"} {
      lappend faults "chain $chain forks after $last"
      break
    }
    set name [plain_name [$inst getName]]
    if {[dict exists $spare_flops $name]} {
      lappend faults "chain $chain runs through spare flop $name"
    }
    if {[dict exists $visited $name]} {
      lappend faults "chain $chain loops at $name"
      break
    }
    dict set visited $name 1
    set rising [clock_polarity [$inst findITerm CLK]]
    set master_name [[$inst getMaster] getName]
    if {$kind eq "flop"} {
      # SDFL samples on the falling edge
      if {[string match SDFL* $master_name]} {
        set rising [expr {!$rising}]
      }
      set phase [expr {$rising ? 0.0 : 0.5}]
      set ready [expr {floor($ready - $phase) + 1.0 + $phase}]
      set inverted [expr {!$inverted}]
      incr flops
    } else {
      # DLL is open while its clock is low, DHL while it is high.
      set open_low [expr {[string match DLL* $master_name] == $rising}]
      set fraction [expr {$ready - floor($ready)}]
      if {$open_low && $fraction < 0.5} {
        set ready [expr {floor($ready) + 0.5}]
      } elseif {!$open_low && $fraction >= 0.5} {
        set ready [expr {floor($ready) + 1.0}]
      }
      incr latches
    }
    set last $name
    set net $next_net
    if {$net eq "NULL"} {
      lappend faults "chain $chain ends unconnected at $name"
      break
    }
  }
  incr chained $flops
  set latency [expr {int(ceil($ready - 0.5))}]
  lappend plusargs "+length$chain=$latency" "+invert$chain=$inverted"
  lappend report [format "%5d %7d %8d %8d %9s  %s" $chain $flops $latches $latency \
    [expr {$inverted ? "yes" : "no"}] $last]
}

puts "chain   flops  latches  latency  inverted  last element"
puts [join $report \n]
puts "scan flops on chains: $chained of $scan_flops, spare flops off the chains: [dict size $spare_flops]"
if {$chained != $scan_flops} {
  lappend faults "[expr {$scan_flops - $chained}] scan flops on no chain"
}
if {[llength $faults] > 0} {
  check_fail scan_chains [join $faults {; }]
}

# Netlist, without the cells that carry no logic
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $out_dir/netlist.v

# Cell models: the kit's RVT models, renamed for each Vt in the design
set tags {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag]} {
    dict set tags $tag 1
  }
}
set model_files [glob -nocomplain $kit_dir/verilog/stdcell/asap7sc7p5t_*_RVT_*.v]
if {[llength $model_files] == 0} {
  check_fail scan_chains "no cell models in $kit_dir/verilog/stdcell"
}
set models {}
foreach tag [dict keys $tags] {
  foreach path $model_files {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set target $out_dir/cells/[string map [list _RVT_ _${tag}VT_] [file tail $path]]
    set channel [open $target w]
    puts -nonewline $channel [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$tag"]
    close $channel
    lappend models $target
  }
}

set channel [open $out_dir/scan_shift.f w]
puts $channel [join $plusargs \n]
puts $channel [join $models \n]
puts $channel $out_dir/netlist.v
close $channel
puts "PASS scan_chains: $scan_chains chains traced, $chained scan flops, files in [string map [list [pwd]/ {}] $out_dir]"
