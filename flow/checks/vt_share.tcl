# SLVT share of the instances

source $::env(FLOW_DIR)/checks/common.tcl

set block [load_design vt_share [input_file vt_share CHECK_DB]]
set slvt_limit 0.28

# Fill, decap and tap cells carry no logic and are left out of the count,
# as the sign-off placement figures leave them out.
set physical_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set vt_groups {L LVT SL SLVT R RVT SRAM SRAM}
set counts [dict create]
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    incr physical
    continue
  }
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> tag] && [dict exists $vt_groups $tag]} {
    set group [dict get $vt_groups $tag]
  } else {
    set group other
  }
  dict incr counts $group
}

set total 0
foreach group [dict keys $counts] {
  incr total [dict get $counts $group]
}
if {$total == 0} {
  check_fail vt_share "no instance in $::env(CHECK_DB)"
}

puts [format "%-8s %8s %8s" group instances "share %"]
foreach group {SLVT LVT RVT SRAM macro other} {
  if {[dict exists $counts $group]} {
    set count [dict get $counts $group]
    puts [format "%-8s %8d %8.2f" $group $count [expr {100.0 * $count / $total}]]
  }
}
puts [format "%-8s %8d" total $total]
puts "fill, decap and tap cells left out: $physical"

set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
set share [expr {double($slvt) / $total}]
set summary [format "SLVT %d of %d instances, %.2f %% (limit %.0f %%)" $slvt $total [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  check_fail vt_share $summary
}
puts "PASS vt_share: $summary"
