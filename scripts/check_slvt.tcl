source scripts/check_common.tcl
set block [read_level_database]
puts "check_slvt $level: $database"

# CELLS BY THRESHOLD FLAVOR
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavor
}
foreach name [lsort -unique $unknown] {
  fail "cell $name has no threshold flavor in its name"
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
if {$total == 0} {
  fail "no logic cells in $database"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  expect {$share <= 35.0} [format "SLVT share %.1f%% of %d cells, at most 35%%" $share $total]
}

finish "check_slvt $level"
