# Floorplan picture of the final layout, standard cells shaded by unit

source $::env(FLOW_DIR)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Units and their highlight groups
# The GUI has eight highlight groups with fixed colours, so the APB logic and
# any cell that reaches no unit share the group of the input.
set unit_groups {
  u_page_in       0
  u_apb_bridge    0
  u_apb_regs      0
  u_history       1
  u_hash_head     2
  u_tree_walker   3
  u_match_collect 4
  u_price_engine  5
  u_price_tables  6
  u_trace         7
}
set legend {
  0 {input, control} green
  1 history          yellow
  2 {head table}     cyan
  3 walker           magenta
  4 {match lists}    red
  5 {price lanes}    dark_green
  6 {price tables}   dark_magenta
  7 trace            blue
}

# Cells by hierarchy
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lappend cells $inst
  set parent [lindex [split [$inst getName] .] 0]
  if {[dict exists $unit_groups $parent]} {
    set unit_of($inst) [dict get $unit_groups $parent]
  }
}

# Neighbours over signal nets
# Nets with more loads than this (resets, enables, scan) are left out, since
# they would pull every cell they reach into one unit.
set fanout_limit 12
set neighbours [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend members $inst
    }
  }
  if {[llength $members] > $fanout_limit} {
    continue
  }
  foreach inst $members {
    dict lappend neighbours $inst {*}$members
  }
}

# Flat cells (_NNN_, buffers) join the unit of most of their neighbours, in a
# few passes outward from the registers, which keep their hierarchical names.
for {set pass 0} {$pass < 6} {incr pass} {
  set joined {}
  foreach inst $cells {
    if {[info exists unit_of($inst)] || ![dict exists $neighbours $inst]} {
      continue
    }
    set votes [dict create]
    foreach other [dict get $neighbours $inst] {
      if {[info exists unit_of($other)]} {
        dict incr votes $unit_of($other)
      }
    }
    if {[dict size $votes] > 0} {
      lappend joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $joined] == 0} {
    break
  }
  foreach {inst unit} $joined {
    set unit_of($inst) $unit
  }
}

# Shading
set unplaced 0
foreach inst $cells {
  if {![info exists unit_of($inst)]} {
    set unit_of($inst) 0
    incr unplaced
  }
  gui::highlight_inst [$inst getName] $unit_of($inst)
  incr cell_count($unit_of($inst))
}
foreach {index text color} $legend {
  puts [format "picture: %-16s %6d cells" $text $cell_count($index)]
}
puts "picture: $unplaced cells reach no unit"

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Macro labels
# Banks are numbered in the order of their hierarchical names, as in the
# floorplan columns. Each label takes two lines, since the choice buffers are
# too narrow for one.
set macro_functions {
  fakeram7_64x256  history
  fakeram7_2048x39 tree
  fakeram_256x64   head
  fakeram_256x128  list
  fakeram7_256x32  choice
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set labelled 0
foreach {master_name function} $macro_functions {
  set found {}
  foreach entry [lsort -dictionary -index 0 $macros] {
    lassign $entry name inst
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set parents [dict get $macro_hierarchy $master_name]
    if {[lsearch -exact $parents [lindex [split $name .] 0]] < 0} {
      error "$name ($master_name) is not under [join $parents { or }]"
    }
    lappend found $inst
  }
  set index 0
  foreach inst $found {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[llength $found] == 1} {
      add_label -position [list $x $y] -size 9 $function
    } else {
      add_label -position [list $x [expr {$y + 3.0}]] -size 9 $function
      add_label -position [list $x [expr {$y - 3.0}]] -size 9 $index
    }
    incr index
    incr labelled
  }
}
if {$labelled != [llength $macros]} {
  error "[expr {[llength $macros] - $labelled}] macros have no function"
}

# Legend below the die
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set legend_height 12.0
set step [expr {$die_width / 8.0}]
foreach {index text color} $legend {
  add_label -position [list [expr {($index + 0.5) * $step}] [expr {-$legend_height / 2}]] \
    -size 9 -color $color $text
}

save_image -area [list 0 -$legend_height $die_width $die_height] -width 800 $::env(PICTURE_PNG)
