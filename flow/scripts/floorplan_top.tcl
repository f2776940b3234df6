source flow/settings/rc_top.tcl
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

# Synthesis buffers go, so that placement buffers each net again from where its cells stand.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}]
}

proc snap_up {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $name"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orient halo} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $halo halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
  $inst setHalo $halo_x $halo_y $halo_x $halo_y 0
}

# OUTLINE
# Height: two banks and the widest channel that keeps the north banks on the macro grid.
# Width: two banks and the spine, whose width follows from its macros and gaps.
lassign [master_size $bank_master] bank_width bank_height
lassign [master_size $trie_master] trie_width trie_height
lassign [master_size $root_master] root_width root_height

set south_bank_y [snap_up $core_margin $macro_grid_y]
set north_bank_y [snap [expr {$south_bank_y + $bank_height + $bank_channel_max}] $macro_grid_y]
set channel [expr {$north_bank_y - $south_bank_y - $bank_height}]
set row_height 0.0
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [um [$found getHeight]]
  }
}
set core_top [snap_up [expr {$north_bank_y + $bank_height - $core_margin}] $row_height]
set die_height [expr {$core_top + 2 * $core_margin}]
set spine_width [expr {2 * $spine_side_gap + 4 * $trie_width + 2 * $trie_pair_gap + $spine_center_gap}]
set die_width [snap_up [expr {2 * ($core_margin + $bank_width) + $spine_width}] $macro_grid_x]
set spine_x0 [expr {$core_margin + $bank_width}]
set spine_x1 [expr {$die_width - $core_margin - $bank_width}]
set spine_width [expr {$spine_x1 - $spine_x0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# BANKS
set bank_names [instances_of $bank_master]
if {$bank_names ne [dict keys [lsort -stride 2 -index 0 $bank_places]]} {
  error "floorplan: banks [join $bank_names] do not match the settings"
}
dict for {name place} $bank_places {
  lassign $place side row orient
  set x [expr {$side eq "west" ? $spine_x0 - $bank_width : $spine_x1}]
  set y [expr {$row eq "south" ? $south_bank_y : $north_bank_y}]
  place_at $name $x $y $orient $macro_halo
}

# TRIE MACROS
# Trie macro index follows name order. Each pair's mirrored macro stands west, so that both
# pin edges face the walker in the gap between them.
set trie_names [instances_of $trie_master]
if {[llength $trie_names] != 4} {
  error "floorplan: expected four $trie_master, found [llength $trie_names]"
}
set trie_y [snap [expr {($die_height - $trie_height) / 2}] $macro_grid_y]
set trie_x [list [snap_up [expr {$spine_x0 + $spine_side_gap}] $macro_grid_x]]
lappend trie_x [snap_up [expr {[lindex $trie_x 0] + $trie_width + $trie_pair_gap}] $macro_grid_x]
lappend trie_x [snap_up [expr {[lindex $trie_x 1] + $trie_width + $spine_center_gap}] $macro_grid_x]
lappend trie_x [snap_up [expr {[lindex $trie_x 2] + $trie_width + $trie_pair_gap}] $macro_grid_x]
if {[lindex $trie_x 3] + $trie_width > $spine_x1 - $spine_side_gap + $macro_grid_x} {
  error "floorplan: trie macros overrun the spine"
}
foreach name $trie_names x $trie_x orient $trie_orients {
  place_at $name $x $trie_y $orient $macro_halo
}

# ROOT TABLE
# At the walker's entry: in the centre gap at mid-height, where the four banks' misses meet,
# backed against the third trie macro with its pins facing the open part of the gap.
set root_names [instances_of $root_master]
if {[llength $root_names] != 1} {
  error "floorplan: expected one $root_master, found [llength $root_names]"
}
set root_x [snap [expr {[lindex $trie_x 2] - 2 * [lindex $macro_halo 0] - $root_width}] $macro_grid_x]
set root_y [snap [expr {($die_height - $root_height) / 2}] $macro_grid_y]
place_at [lindex $root_names 0] $root_x $root_y $root_orient $macro_halo

# ROWS AND TAPS
# Rows stop at each macro's halo; the halo is also kept on the instance for later checks.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# SCAN FLOPS
# Swapping makes new instances, so it comes before anything is attached to the flops.
scan_swap $scan_flop_map $scan_enable_port

# PASS-THROUGH PORT BUFFERS
# The bus ports get their buffers here, so that each buffer joins its stage's region below.
# Their port nets are marked dont_touch, which keeps the placement step from buffering them again.
# The new names carry no brackets: a bus index inside a name (pbw_in_data[192]_buffer) did not
# match between the written netlist and SPEF, which left 2,208 nets without parasitics (R3).
proc buffer_port {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set stem [regsub -all {[^A-Za-z0-9_]} $port _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${stem}_buffer"]
  set inner_net [odb::dbNet_create $block "${stem}_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  $port_net setDoNotTouch 1
  return $buffer
}

set pass_buffers(stage1) {}
set pass_buffers(stage2) {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {pbw_in_*} $name]} {
    lappend pass_buffers(stage1) [buffer_port $name $passthru_port_buffer]
  } elseif {[string match {pbw_out_*} $name]} {
    lappend pass_buffers(stage2) [buffer_port $name $passthru_port_buffer]
  }
}

# PASS-THROUGH REGIONS
# Each stage, its flops and its port buffers, is bound to the end of its channel next to its
# edge. The detailed placer keeps other cells out of the region, so it leaves a few rows free
# along the banks.
set channel_y0 [expr {$south_bank_y + $bank_height + [lindex $macro_halo 1] + $passthru_region_margin}]
set channel_y1 [expr {$north_bank_y - [lindex $macro_halo 1] - $passthru_region_margin}]
set stage_boxes [list \
  stage1 [list $core_x0 $channel_y0 [expr {$core_x0 + $passthru_region_length}] $channel_y1] $passthru_stage1 \
  stage2 [list [expr {$core_x1 - $passthru_region_length}] $channel_y0 $core_x1 $channel_y1] $passthru_stage2]
foreach {stage box pattern} $stage_boxes {
  set flops {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach one $pattern {
      if {[string match $one [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  if {[llength $flops] != $passthru_width || [llength $pass_buffers($stage)] != $passthru_width} {
    error "floorplan: $stage has [llength $flops] flops matching $pattern and [llength $pass_buffers($stage)] port buffers, expected $passthru_width each"
  }
  set region [odb::dbRegion_create $block passthru_$stage]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region passthru_$stage]
  foreach inst [concat $flops $pass_buffers($stage)] {
    $group addInst $inst
  }
  puts [format "floorplan: %s, %d flops and %d buffers, bound to %.2f %.2f %.2f %.2f" $stage \
    [llength $flops] [llength $pass_buffers($stage)] {*}$box]
}

# PINS
suppress_message PPL 70

# Each group is expanded to port names in order. A pattern expands to its ports in dictionary
# order, name[a:b] to those bits, and "-" to an empty slot that keeps two edges in step.
# A pin keeps off the tracks of the supply straps on its layer, whose ends stop at the core
# edge just inside it. Strap offsets count from the core edge to the first strap's centre.
array set layer_straps [list M5 $m5_strap M6 $m6_strap M7 $m7_strap]
proc clear_of_straps {position origin strap} {
  lassign $strap width spacing pitch offset
  foreach centre [list [expr {$origin + $offset}] [expr {$origin + $offset + $width + $spacing}]] {
    set distance [expr {fmod($position - $centre + 100 * $pitch, $pitch)}]
    set distance [expr {min($distance, $pitch - $distance)}]
    if {$distance < $width / 2 + 0.1} {
      return 0
    }
  }
  return 1
}

set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
set placed {}
dict for {group spec} $pin_groups {
  lassign $spec edge layer_name anchor stride items
  set names {}
  foreach item $items {
    if {$item eq "-"} {
      lappend names -
    } elseif {[regexp {^(.*)\[(\d+):(\d+)\]$} $item -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      set matched [lsort -dictionary [lsearch -all -inline -glob $ports $item]]
      if {![llength $matched]} {
        error "floorplan: pin group $group: no port matches $item"
      }
      lappend names {*}$matched
    }
  }

  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {north south}}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set limit [expr {$vertical ? $die_width : $die_height}]
  set usable [lmap track $tracks {
    set position [um $track]
    expr {$position > $core_margin && $position < $limit - $core_margin ? $position : [continue]}
  }]
  if {[info exists layer_straps($layer_name)]} {
    set origin [expr {$vertical ? $core_x0 : $core_y0}]
    set usable [lmap position $usable {
      expr {[clear_of_straps $position $origin $layer_straps($layer_name)] ? $position : [continue]}
    }]
  }
  set centre [expr {$anchor * $limit}]
  set nearest 0
  foreach position $usable {
    if {$position >= $centre} break
    incr nearest
  }
  set first [expr {$nearest - ([llength $names] * $stride) / 2}]
  if {$first < 0 || $first + [llength $names] * $stride > [llength $usable]} {
    error "floorplan: pin group $group does not fit on the $edge edge"
  }
  set width [um [$layer getWidth]]
  set size [expr {$vertical ? [list $width $pin_length] : [list $pin_length $width]}]
  set slot $first
  foreach name $names {
    set position [lindex $usable $slot]
    incr slot $stride
    if {$name eq "-"} continue
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $die_height] }
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    lappend placed $name
  }
}
set unplaced [lmap name $ports {expr {$name in $placed ? [continue] : $name}}]
if {[llength $unplaced]} {
  error "floorplan: ports in no pin group: $unplaced"
}
foreach name $placed {
  foreach pin [[$block findBTerm $name] getBPins] {
    $pin setPlacementStatus FIRM
  }
}

# REPORTS
file mkdir $build_dir/reports
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set handle [open $build_dir/reports/2_floorplan.rpt w]
puts $handle [format "die %.3f x %.3f um (%.2f:1), core inset %.2f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $core_margin]
puts $handle [format "spine %.3f um wide (x %.3f to %.3f), bank channel %.3f um" $spine_width $spine_x0 $spine_x1 $channel]
puts $handle [format "rows %.1f um2, cells %.1f um2 (%.1f%% of rows), macros %.1f um2" $row_area $cell_area \
  [expr {100 * $cell_area / $row_area}] $macro_area]
foreach name [concat $bank_names $trie_names $root_names] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $handle [format "%-32s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $handle
puts [exec cat $build_dir/reports/2_floorplan.rpt]

write_db $build_dir/2_floorplan.odb
