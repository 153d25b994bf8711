# Seven-layer ASAP7 platform from the installed kit
# tclsh make_platform.tcl KIT_DIR PDK_DIR OUT_DIR

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh make_platform.tcl KIT_DIR PDK_DIR OUT_DIR"
  exit 2
}
lassign $argv kit_dir pdk_dir out_dir
set kit_dir [file normalize $kit_dir]
set out_dir [file normalize $out_dir]

# Only layers are taken away. V9 and Pad go with M9, so nothing above M7
# is left.
set removed_layers {V7 M8 V8 M9 V9 Pad}
set removed_gds_layers {75 80 85 90 95}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

proc is_removed {name} {
  expr {[lsearch -exact $::removed_layers $name] >= 0}
}

# A line names a removed layer if any of its words is one, as in
# "LAYER M8 ;", "set_layer_rc -via V7" or "make_tracks M9 ...".
proc names_removed_layer {line} {
  foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
    if {[is_removed $word]} {
      return 1
    }
  }
  return 0
}

file mkdir $out_dir

# Technology LEF
set tech_in $kit_dir/lef/asap7_tech_1x_201209.lef
set output {}
set block {}
set block_end {}
set block_drop 0
foreach line [split [read_text $tech_in] \n] {
  if {$block_end eq {}} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set block_end $name
      set block_drop [is_removed $name]
    } elseif {[regexp {^\s*(VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      set block_end $name
      set block_drop 0
    } else {
      lappend output $line
      continue
    }
    set block [list $line]
    continue
  }

  lappend block $line
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && [is_removed $name]} {
    set block_drop 1
  }
  if {[regexp "^\\s*END\\s+[string map {. \\.} $block_end]\\s*$" $line]} {
    if {!$block_drop} {
      lappend output {*}$block
    }
    set block {}
    set block_end {}
  }
}
if {$block_end ne {}} {
  puts stderr "make_platform: unterminated block $block_end in $tech_in"
  exit 1
}
set tech_text [join $output \n]
foreach line [split $tech_text \n] {
  if {[names_removed_layer $line]} {
    puts stderr "make_platform: removed layer still named in the LEF: $line"
    exit 1
  }
}
write_text $out_dir/asap7_tech_7m.lef $tech_text

# RC values and routing tracks
foreach {in_name out_name} {setRC.tcl setRC.tcl openRoad/make_tracks.tcl make_tracks.tcl} {
  set kept {}
  foreach line [split [read_text $kit_dir/$in_name] \n] {
    if {![names_removed_layer $line]} {
      lappend kept $line
    }
  }
  write_text $out_dir/$out_name [join $kept \n]
}

# Layer map for LEF and DEF to GDS
set kept {}
foreach line [split [read_text $pdk_dir/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] >= 2} {
    set layer [string trimleft [lindex $words 0] #]
    if {$layer eq "NAME"} {
      set layer [lindex [split [lindex $words 1] /] 0]
    }
    if {[is_removed $layer]} {
      continue
    }
  }
  lappend kept $line
}
write_text $out_dir/asap7_7m.map [join $kept \n]

# KLayout layer properties
set lyp [read_text $kit_dir/KLayout/asap7.lyp]
set pattern {<properties>.*?</properties>\s*}
set kept_text {}
set start 0
while {[regexp -start $start -indices $pattern $lyp range]} {
  lassign $range first last
  append kept_text [string range $lyp $start [expr {$first - 1}]]
  set entry [string range $lyp $first $last]
  set drop 0
  if {[regexp {<source>(\d+)/} $entry -> gds_layer]} {
    set drop [expr {[lsearch -exact $removed_gds_layers $gds_layer] >= 0}]
  }
  if {!$drop} {
    append kept_text $entry
  }
  set start [expr {$last + 1}]
}
append kept_text [string range $lyp $start end]
write_text $out_dir/asap7_7m.lyp $kept_text

# KLayout technology
set cell_lefs [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]]
set macro_lefs [lsort [glob $kit_dir/lef/fakeram*.lef]]
set lef_list {}
foreach lef [list $out_dir/asap7_tech_7m.lef {*}$cell_lefs {*}$macro_lefs] {
  lappend lef_list "<lef-files>$lef</lef-files>"
}
set kept {}
foreach line [split [read_text $kit_dir/KLayout/asap7.lyt] \n] {
  if {[regexp {<connection>|<symbols>} $line] && [names_removed_layer $line]} {
    continue
  }
  if {[regexp {^(\s*)<layer-map>layer_map\((.*)\)</layer-map>} $line -> indent entries] && $entries ne {}} {
    set entry_list {}
    foreach entry [split $entries {;}] {
      set layer [lindex [split [string trim $entry {' }] { .:}] 0]
      if {![is_removed $layer]} {
        lappend entry_list $entry
      }
    }
    set line "$indent<layer-map>layer_map([join $entry_list {;}])</layer-map>"
  }
  if {[regexp {^(\s*)<lef-files>} $line -> indent]} {
    set line $indent[join $lef_list "\n$indent"]
  }
  regsub {<base-path>.*</base-path>} $line "<base-path>$out_dir</base-path>" line
  regsub {<layer-properties_file>.*</layer-properties_file>} $line \
    {<layer-properties_file>asap7_7m.lyp</layer-properties_file>} line
  lappend kept $line
}
set lyt_text [join $kept \n]
foreach line [split $lyt_text \n] {
  if {![regexp {<lef-files>} $line] && [names_removed_layer $line]} {
    puts stderr "make_platform: removed layer still named in the KLayout technology: $line"
    exit 1
  }
}
write_text $out_dir/asap7_7m.lyt $lyt_text

puts "make_platform: wrote $out_dir (layers removed: $removed_layers)"
