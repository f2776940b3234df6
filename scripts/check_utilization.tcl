source scripts/check_common.tcl
set block [read_level_database]
if {$level ne "rc_bank"} {
  stop "utilization is judged on the partition, not on $level"
}
puts "check_utilization $level: $database"

# AREAS
# Cells count with taps and without fill, as in the placement summary.
set macro_area 0.0
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area [expr {$core_area - $macro_area}]
puts [format "core %.1f um2, %d macros %.1f um2, outside the macros %.1f um2, cells %.1f um2" \
  $core_area $macros $macro_area $free_area $cell_area]

# The outline is sized for the final revision at 54%, which leaves the base near 42%.
set bar 54.0
if {$free_area <= 0} {
  fail "no core area outside the macros"
} else {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  expect {$utilization <= $bar} [format "utilization outside the macros %.1f%%, bar %.0f%% (final revision; base planned near 42%%)" \
    $utilization $bar]
}

finish "check_utilization $level"
