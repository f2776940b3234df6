source flow/settings/rc_bank.tcl
source flow/scripts/scan.tcl
set_thread_count $::env(THREADS)

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($slow_corner) {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_func

# Synthesis buffers go, so that placement buffers each net again from where its cells stand.
remove_buffers

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
  [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# Macro origins sit on the site grid in x and on the M4 pitch in y, which puts every SRAM
# pin on an M4 track. Pins take the M4 tracks themselves.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {[$layer getPitchY] / double($dbu)}]
set track_origin [expr {[lindex [[$block findTrackGrid $layer] getGridY] 0] / double($dbu)}]
proc snap {value origin step {direction down}} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# DATA MACRO
# The data word is read by every lookup and written by every fill, so its macro stands on the
# outer edge at mid-height with its pins toward the tag pairs and the logic between them.
set data_macros [macros_of $data_master]
if {[llength $data_macros] != 1} {
  error "expected one $data_master, found [llength $data_macros]"
}
set data_master_db [[ord::get_db] findMaster $data_master]
set data_width [expr {[$data_master_db getWidth] / double($dbu)}]
set data_height [expr {[$data_master_db getHeight] / double($dbu)}]
set data_x $core_x0
set data_y [snap [expr {($core_y0 + $core_y1 - $data_height) / 2}] 0 $track_pitch]
place_at [lindex $data_macros 0] $data_x $data_y $data_orient

# TAG MACROS
# Ways go in name order: the first two on the north edge, the other two on the south edge.
# In each pair the west macro is mirrored so that both pin edges face the gap between them.
set tag_macros [macros_of $tag_master]
if {[llength $tag_macros] != 4} {
  error "expected four $tag_master, found [llength $tag_macros]"
}
set tag_master_db [[ord::get_db] findMaster $tag_master]
set tag_width [expr {[$tag_master_db getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master_db getHeight] / double($dbu)}]
set tag_west_x [snap [expr {$data_x + $data_width + $data_channel}] $core_x0 $site_width]
set tag_east_x [snap [expr {$tag_west_x + $tag_width + $tag_gap}] $core_x0 $site_width]
set north_y [snap [expr {$core_y1 - $tag_height}] 0 $track_pitch]
set south_y [snap $core_y0 0 $track_pitch up]
foreach name $tag_macros x [list $tag_west_x $tag_east_x $tag_west_x $tag_east_x] \
    y [list $north_y $north_y $south_y $south_y] orient [concat $tag_orients $tag_orients] {
  place_at $name $x $y $orient
}

# HALOS AND BLOCKAGES
# Every fakeram pin is on the left edge of its master, so the halo is set in the master's
# frame: wide on the pin edge for the via stacks down from the M4 pins, narrow elsewhere.
# Rows are cut to the halos.
set pin_halo [expr {round($halo_pin_edge * $dbu)}]
set other_halo [expr {round($halo_other_edge * $dbu)}]
foreach name [concat $data_macros $tag_macros] {
  odb::dbBox_create [$block findInst $name] $pin_halo $other_halo $other_halo $other_halo
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_other_edge -halo_width_y $halo_other_edge

set gap_x0 [expr {$tag_west_x + $tag_width + $halo_pin_edge}]
set gap_x1 [expr {$tag_east_x - $halo_pin_edge}]

# MACRO INTERFACE FENCES
# M2 to M4 are blocked over the macros, so a net between a pin gap and a cell beside a tag
# pair can only run round through the gap's mouth. The placer cannot see that, and put the
# tag macros' drivers and readers east of the pairs, at the height of their pins, and its
# repeaters on the straight line across the macros. Global route then overflowed over the
# macros. Every cell on a macro pin's net is therefore fenced in front of its macros: the
# data macro's in the channel, and the tag pairs' in a column between the two mouths, north
# pair at the north mouth, south pair at the south mouth, and cells of both pairs halfway. The gaps themselves hold no cells, because a compare gate inside one brings
# two nets in and one out for each bit that the read data alone would bring out.
proc macro_cells {macros} {
  set cells {}
  foreach name $macros {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      # The one tie cell of synthesis reaches all four tag macros, and joins the shared part.
      set tied [expr {[lsearch -glob [lmap other [$net getITerms] {[[$other getInst] getMaster] getName}] TIE*] >= 0}]
      if {[llength [$net getITerms]] > $::interface_max_terms && !$tied} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
          dict set cells [$inst getName] 1
        }
      }
    }
  }
  return [dict keys $cells]
}

set owners [dict create]
foreach {side macros} [list data $data_macros north [lrange $tag_macros 0 1] south [lrange $tag_macros 2 3]] {
  foreach name [macro_cells $macros] {
    dict lappend owners $name $side
  }
}
set members [dict create channel {} column_north {} column_shared {} column_south {}]
set areas [dict create channel 0.0 column_north 0.0 column_shared 0.0 column_south 0.0]
dict for {name sides} $owners {
  if {$sides eq "data"} {
    set fence channel
  } elseif {$sides eq "north"} {
    set fence column_north
  } elseif {$sides eq "south"} {
    set fence column_south
  } else {
    set fence column_shared
  }
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict lappend members $fence $inst
  dict set areas $fence [expr {[dict get $areas $fence] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# The column stands under the gaps, as wide as they are. Each part is as tall as its cells
# need at the fence density: the north part at the north mouth, the south part at the south
# mouth and the shared part halfway.
set band_y0 [expr {$south_y + $tag_height + $halo_other_edge}]
set band_y1 [expr {$north_y - $halo_other_edge}]
set column_x0 [snap $gap_x0 $core_x0 $site_width up]
set column_x1 [snap $gap_x1 $core_x0 $site_width]
proc part_height {area} {
  expr {$area / $::interface_density / ($::column_x1 - $::column_x0) + 1.0}
}
set north_part [part_height [dict get $areas column_north]]
set south_part [part_height [dict get $areas column_south]]
set shared_part [part_height [dict get $areas column_shared]]
set band_middle [expr {($band_y0 + $band_y1) / 2}]
set boxes [dict create \
  channel [list [expr {$data_x + $data_width}] $core_y0 [expr {$tag_west_x - $halo_other_edge}] $core_y1] \
  column_north [list $column_x0 [expr {$band_y1 - $north_part}] $column_x1 $band_y1] \
  column_shared [list $column_x0 [expr {$band_middle - $shared_part / 2}] $column_x1 [expr {$band_middle + $shared_part / 2}]] \
  column_south [list $column_x0 $band_y0 $column_x1 [expr {$band_y0 + $south_part}]]]

dict for {fence box} $boxes {
  set region [odb::dbRegion_create $block $fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $fence]
  foreach inst [dict get $members $fence] {
    $group addInst $inst
  }
  puts [format "fence %-14s %4d cells %6.1f um2 in %.2f %.2f %.2f %.2f" $fence \
    [llength [dict get $members $fence]] [dict get $areas $fence] {*}$box]
}

# The gaps lose their rows and end caps. A placement blockage instead makes the placer count
# its area against every fence and diverge.
set gap_edge_x0 [expr {round(($tag_west_x + $tag_width) * $dbu)}]
set gap_edge_x1 [expr {round($tag_east_x * $dbu)}]
foreach y [list $north_y $south_y] {
  set gap_y0 [expr {round($y * $dbu)}]
  set gap_y1 [expr {round(($y + $tag_height) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] >= $gap_edge_x0 && [$box xMax] <= $gap_edge_x1 &&
        $row_middle > $gap_y0 && $row_middle < $gap_y1} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set inst_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] getType] ne "BLOCK" && [$box xMin] >= $gap_edge_x0 && [$box xMax] <= $gap_edge_x1 &&
        $inst_middle > $gap_y0 && $inst_middle < $gap_y1} {
      odb::dbInst_destroy $inst
    }
  }
}

# INPUT REGISTER FENCE
# Every input but the clock and scan enable is registered within one buffer of its pin. Those
# registers, with any inverter between them and their pin, are fenced in a strip along the pin
# edge. Left free, the input registers of the set index followed their loads toward the tag
# macros, and the hold buffers that their inputs later needed stood on a 100 um wire. Output
# registers stay free: fenced too, the miss key's registers stood 100 um from their select.
proc port_neighbours {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {$direction eq "in" && [$iterm isOutputSignal]} continue
    if {$direction eq "out" && ![$iterm isOutputSignal]} continue
    lappend found $inst
  }
  return $found
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

set port_cells [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] in [list $clock_port $scan_enable_port]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] ne "INPUT"} continue
  set direction in
  foreach inst [port_neighbours $net $direction] {
    if {[is_flop $inst]} {
      dict set port_cells [$inst getName] $inst
    } elseif {[is_inverter $inst]} {
      foreach iterm [$inst getITerms] {
        set other_net [$iterm getNet]
        if {$other_net eq "NULL" || $other_net eq $net || [$other_net getSigType] in {POWER GROUND}} continue
        foreach next [port_neighbours $other_net $direction] {
          if {[is_flop $next]} {
            dict set port_cells [$inst getName] $inst
            dict set port_cells [$next getName] $next
          }
        }
      }
    }
  }
}

set port_area 0.0
dict for {name inst} $port_cells {
  set master [$inst getMaster]
  set port_area [expr {$port_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set strip_width [expr {$port_area / $interface_density / ($core_y1 - $core_y0) + 1.0}]
set strip_x0 [snap [expr {$core_x1 - $strip_width}] $core_x0 $site_width]
set region [odb::dbRegion_create $block input_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($strip_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
set group [odb::dbGroup_create $region input_registers]
set port_members 0
dict for {name inst} $port_cells {
  if {[$inst getGroup] ne "NULL"} continue
  $group addInst $inst
  incr port_members
}
puts [format "fence input_registers %4d cells %6.1f um2 in %.2f %.2f %.2f %.2f" $port_members $port_area \
  $strip_x0 $core_y0 $core_x1 $core_y1]

# OUTER CORNERS
# North and south of the data macro the outer edge is walled in by that macro and the tag
# pairs, and no horizontal wire crosses a macro below M5. Cells placed there reached the
# logic only round a tag pair, so the corners are filled with fixed decoupling cells ahead of
# placement. Their rows stay, because the channel's rails reach the straps through them.
set corner_x1 [expr {round(($data_x + $data_width) * $dbu)}]
set data_y0 [expr {round($data_y * $dbu)}]
set data_y1 [expr {round(($data_y + $data_height) * $dbu)}]
set fill_widths [lmap name $fill_masters {list $name [[[ord::get_db] findMaster $name] getWidth]}]
set fill_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $corner_x1 || ([$box yMax] > $data_y0 && [$box yMin] < $data_y1)} continue
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] == [$box yMin] && [$inst_box xMin] < $corner_x1 && [$inst_box xMax] > [$box xMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set x [$box xMin]
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $corner_x1 $corner_x1]]] {
    lassign $span taken_x0 taken_x1
    foreach entry $fill_widths {
      lassign $entry master width
      while {$x + $width <= $taken_x0} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] corner_fill_$fill_count]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr fill_count
        set x [expr {$x + $width}]
      }
    }
    set x [expr {max($x, $taken_x1)}]
  }
}
puts "corners: $fill_count fixed fill cells"

# PINS
# Every pin sits on the east edge on an M4 track, in the order of the settings: updates and
# walker traffic to the north, lookups and results to the south, toward the ends of the
# spine that serve them, and clock, reset and scan enable in the middle, where their trees
# start. Positions follow from names alone.
set ordered {}
set groups 0
set bterms [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
foreach pattern $pin_order {
  set group [lsort -dictionary [lsearch -all -inline -glob $bterms $pattern]]
  set bterms [lsearch -all -inline -not -glob $bterms $pattern]
  if {[llength $group] == 0} {
    error "no pin matches $pattern"
  }
  lappend ordered $group
  incr groups
}
if {[llength $bterms] > 0} {
  error "pins outside the pin order: $bterms"
}

set pin_count [llength [concat {*}$ordered]]
set slots [expr {$pin_count + 2 * ($groups - 1)}]
set span [expr {$core_y1 - $core_y0 - 4.0}]
set pitch [expr {floor($span / $slots / $track_pitch) * $track_pitch}]
set y [snap [expr {$core_y1 - 2.0}] $track_origin $track_pitch]
set x [expr {$die_x1 - $pin_length / 2}]
set pin_size [list $pin_length [expr {[$layer getWidth] / double($dbu)}]]
foreach group $ordered {
  foreach name $group {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size \
      -force_to_die_boundary -placed_status
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - 2 * $pitch}]
}
puts "pins: $pin_count at a pitch of $pitch um"

# SCAN FLOPS
scan_swap $scan_flop_map $scan_enable_port

# REPORTS
file mkdir $build_dir/reports
report_design_area
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set handle [open $build_dir/reports/2_floorplan.rpt w]
puts $handle [format "core outside macros %.1f um2, rows %.1f um2, cells %.1f um2" $free_area $row_area $cell_area]
puts $handle [format "utilization outside macros %.1f%%, of rows %.1f%%" \
  [expr {100 * $cell_area / $free_area}] [expr {100 * $cell_area / $row_area}]]
foreach name [concat $data_macros $tag_macros] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $handle [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $handle
puts [exec cat $build_dir/reports/2_floorplan.rpt]

write_db $build_dir/2_floorplan.odb
