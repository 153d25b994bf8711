# eqcheck job for a netlist of the flow against the RTL
# tclsh equiv_job.tcl FOLDER TOP NETLIST RTL_FILES LIBERTY_FILES [STAGES [GOLDEN]]
#
# With GOLDEN, a netlist, the job compares NETLIST with it instead of with
# the RTL's reference, which is still written for its macro boxes. A
# functional ECO's netlist is proved so against the synthesis of the new
# RTL, which a second job proves equal to the RTL.
#
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so the job goes into the real path of FOLDER, with its inputs in
# FOLDER/in. Run "eqcheck --config job.yaml" there.

if {[llength $argv] < 5} {
  puts stderr "usage: tclsh equiv_job.tcl FOLDER TOP NETLIST RTL_FILES LIBERTY_FILES \[STAGES\]"
  exit 2
}
lassign $argv folder top netlist rtl_files liberty_files stages golden

set scan_out_port scan_out
set scan_enable_port scan_en
set clocks {clk pclk}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

file mkdir $folder
set folder [exec realpath $folder]
file delete -force $folder/in
file mkdir $folder/in

# Netlist without the scan outputs
# With the chains stitched, scan_out carries the last flop of each chain,
# which has no counterpart in the RTL, where the port is tied low.
proc write_without_scan_out {netlist out} {
  global scan_out_port
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set port_list_end [string first ";" $text]
  set header [string range $text 0 $port_list_end]
  set body [string range $text [expr {$port_list_end + 1}] end]
  if {![regsub ",\\s*$scan_out_port\\s*\\)" $header ")" header]
      && ![regsub "\\(\\s*$scan_out_port\\s*,\\s*" $header "(" header]
      && ![regsub ",\\s*$scan_out_port\\s*," $header "," header]} {
    puts stderr "equiv_job: $scan_out_port not in the port list of $netlist"
    exit 1
  }
  if {![regsub "\\moutput\\s+(\\\[\[0-9\]+:\[0-9\]+\\\]\\s+)?$scan_out_port\\s*;" $body "wire \\1$scan_out_port;" body]} {
    puts stderr "equiv_job: no output declaration of $scan_out_port in $netlist"
    exit 1
  }
  set channel [open $out w]
  puts -nonewline $channel $header$body
  close $channel
}

write_without_scan_out $netlist $folder/in/net.v
if {$golden ne {}} {
  write_without_scan_out $golden $folder/in/golden.v
}

# Reference from the RTL, without the scan outputs
set command [list gatesyn ref --top $top --remove-port $scan_out_port -o $folder/in/ref.v]
foreach lib $liberty_files {
  lappend command --lib $lib
}
if {[catch {exec {*}$command {*}$rtl_files >& $folder/ref.log} message]} {
  puts stderr "equiv_job: gatesyn ref failed, see $folder/ref.log"
  exit 1
}

set hints 0
if {$golden eq {} && $stages ne {} && [file isdirectory $stages]} {
  file copy -force $stages $folder/in/stages
  set hints 1
}

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

set lines {}
lappend lines "input_paths:"
if {$golden eq {}} {
  lappend lines "  - \['in/ref.v', 'in/ref.v.boxes'\]"
} else {
  lappend lines "  - \['in/golden.v', 'in/ref.v.boxes'\]"
}
lappend lines "  - \['in/net.v', 'in/ref.v.boxes'\]"
lappend lines "verilog_design1_top: '$top'"
lappend lines "verilog_design2_top: '$top'"
lappend lines "liberty_files: [quoted $liberty_files]"
lappend lines "mode: replace"
lappend lines "golden_x: free"
if {$golden eq {}} {
  lappend lines "coarse_cells: true"
}
lappend lines "clock: [quoted $clocks]"
lappend lines "control_rule: off"
lappend lines "constants: {$scan_enable_port: 0}"
lappend lines "threads: $threads"
lappend lines "budget_wall_s: 3600"
lappend lines "report_json: 'report.json'"
lappend lines "log_file: 'eqcheck.log'"
if {$hints} {
  lappend lines {hints: ['in/stages']}
}
set channel [open $folder/job.yaml w]
puts $channel [join $lines \n]
close $channel
puts "equiv_job: wrote $folder/job.yaml"
