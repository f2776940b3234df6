# MACRO INTERFACE FENCES
# Repair puts a buffer on a tag macro's net beside the pin it serves, and the nearest legal
# site to that is behind the macros. Such buffers, and the buffers that feed them, join the
# column fence of their side and move into it. Outside the bank there are no column fences.
proc fence_macro_buffers {tag_master} {
  set block [ord::get_db_block]
  set boxes {}
  set groups {}
  foreach side {north shared south} {
    set group [$block findGroup column_$side]
    if {$group eq "NULL"} {
      return
    }
    lappend groups $group
    set box [lindex [[$group getRegion] getBoundaries] 0]
    dict set boxes $side [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # A buffer moves when its output reaches a tag macro or a buffer already moved, or when its
  # input comes from a tag macro's output.
  # Where the settings clear fence_clock_trunk, a clock buffer moves only for a tag macro that it
  # drives itself. The tree buffers above a macro's clock buffer also drive register leaves, and
  # one drawn into the column left its leaves up to 55 um away.
  set trunk_follows [expr {![info exists ::fence_clock_trunk] || $::fence_clock_trunk}]
  set targets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tag_master} {
      dict set targets [$inst getName] 1
    }
  }
  set moved 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
      if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
      set touches 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || ![dict exists $targets [$other_inst getName]]} continue
          set is_tag [expr {[[$other_inst getMaster] getName] eq $tag_master}]
          if {!$trunk_follows && !$is_tag && [$net getSigType] eq "CLOCK"} continue
          if {[$iterm isOutputSignal] || $is_tag} {
            set touches 1
            break
          }
        }
        if {$touches} break
      }
      if {!$touches} continue
      dict set targets [$inst getName] 1

      lassign [$inst getLocation] x y
      lassign [dict get $boxes north] group north_x0 north_y0
      lassign [dict get $boxes south] group south_x0 south_y0 south_x1 south_y1
      set side [expr {$y >= $north_y0 ? "north" : ($y < $south_y1 ? "south" : "shared")}]
      lassign [dict get $boxes $side] group x0 y0 x1 y1
      set master [$inst getMaster]
      set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
      $group addInst $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      set changed 1
    }
  }
  puts "fences: $moved buffers moved into the macro interface column"
}
