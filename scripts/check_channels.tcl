source scripts/check_common.tcl
set block [read_level_database]
if {$level ne "rc_top"} {
  stop "channels are judged at the top, not in $level"
}
puts "check_channels $level: $database"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

# PARTITIONS AND MACROS
set partitions {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend macros $inst
  if {[$master getName] eq "rc_bank"} {
    lappend partitions $inst
  }
}
expect {[llength $partitions] == 4} "four rc_bank partitions ([llength $partitions] found)"

# CHANNELS
# Two partitions face each other across a channel when they overlap along one axis and no
# other macro stands in the gap between them. Pairs with a macro between them (the banks
# either side of the spine) are no channel.
set channels 0
set limit 12.0
for {set i 0} {$i < [llength $partitions]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $partitions]} {incr j} {
    set a [lindex $partitions $i]
    set b [lindex $partitions $j]
    lassign [box_of $a] ax0 ay0 ax1 ay1
    lassign [box_of $b] bx0 by0 bx1 by1
    set names "[$a getName] and [$b getName]"
    if {[overlaps [box_of $a] [box_of $b]]} {
      fail "partitions $names overlap"
      continue
    }
    set x_overlap [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_overlap [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$x_overlap > 0} {
      set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      set direction "north-south"
    } elseif {$y_overlap > 0} {
      set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      set direction "east-west"
    } else {
      continue
    }
    lassign $gap gx0 gy0 gx1 gy1
    set width [expr {$direction eq "north-south" ? $gy1 - $gy0 : $gx1 - $gx0}]
    set between {}
    foreach inst $macros {
      if {$inst eq $a || $inst eq $b} continue
      if {[overlaps $gap [box_of $inst]]} {
        lappend between [$inst getName]
      }
    }
    if {[llength $between]} {
      puts [format "no channel: %s, %.2f um apart with %d macros between (%s)" $names $width [llength $between] [lindex $between 0]]
      continue
    }
    incr channels
    expect {$width <= $limit} [format "channel between %s (%s) is %.2f um, at most %.0f" $names $direction $width $limit]
  }
}
expect {$channels > 0} "channels between partitions: $channels found"

finish "check_channels $level"
