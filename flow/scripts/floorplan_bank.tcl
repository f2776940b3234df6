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
# Rows are cut to the halos. The pin gaps and the channel get a density cap, so that the
# placer leaves tracks for about 280 SRAM nets and still finds room for their hold buffers.
# Blocked gaps took the tag compare away from the pins, and global route then overflowed
# at the gaps' mouths.
set pin_halo [expr {round($halo_pin_edge * $dbu)}]
set other_halo [expr {round($halo_other_edge * $dbu)}]
foreach name [concat $data_macros $tag_macros] {
  odb::dbBox_create [$block findInst $name] $pin_halo $other_halo $other_halo $other_halo
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_other_edge -halo_width_y $halo_other_edge

set data_east [expr {$data_x + $data_width + $halo_pin_edge}]
create_blockage -region [list $data_east $core_y0 $tag_west_x $core_y1] -max_density [expr {100 * $gap_density}]
foreach y [list $north_y $south_y] {
  set gap_x0 [expr {$tag_west_x + $tag_width + $halo_pin_edge}]
  set gap_x1 [expr {$tag_east_x - $halo_pin_edge}]
  create_blockage -region [list $gap_x0 $y $gap_x1 [expr {$y + $tag_height}]] -max_density [expr {100 * $gap_density}]
}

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
  } else {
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
