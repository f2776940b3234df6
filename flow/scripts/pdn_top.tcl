source flow/settings/rc_top.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Each rail has bumps on a square 50 um lattice, the ground lattice offset by half a pitch in
# both directions, and the whole pattern centred on the die.
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $bump_pad) / $half)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $half)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $half) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $half) / 2}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    if {$column % 2 != $row % 2} continue
    set net [expr {$column % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net [expr {$bump_x0 + $column * $half}] [expr {$bump_y0 + $row * $half}]]
  }
}

# CORE GRID
# Rails under the rows and M5 straps where the top has rows (the spine and the channels); M6
# and M7 straps cross the whole die, so the banks' M5 supply pins are reached from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The M8 and M9 straps follow the bump lattice: a supply strap centred under every supply bump
# and a ground strap under every ground bump. That holds for a strap pitch of 10 um, of which
# the bump pitch is five and the ground offset two and a half. Offsets count from the core
# edge to the centre of the first (supply) strap.
lassign $m8_strap width spacing pitch
set offset [expr {fmod($bump_y0 - $core_y0 + 10 * $pitch, $pitch)}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -starts_with POWER
lassign $m9_strap width spacing pitch
set offset [expr {fmod($bump_x0 - $core_x0 + 10 * $pitch, $pitch)}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -starts_with POWER

# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRIDS
# Banks take power on their M5 straps from the top's M6 straps; the SRAMs on their M4 bars
# from the top's M5 straps, which pass over them.
lassign $macro_halo halo_x halo_y
set halo [list $halo_x $halo_y $halo_x $halo_y]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $halo
add_pdn_connect -grid banks -layers {M5 M6}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters -halo $halo
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# CHECKS
file mkdir $build_dir/reports
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/3_pdn_$net.rpt
}

# BUMP FEED POINTS
# For each bump, points along the centre of every M9 strap of its net under the bump's pad,
# written for the sign-off configuration's power sources.
set m9 [[ord::get_db_tech] findLayer M9]
set handle [open $build_dir/bumps.toml w]
puts $handle "# Bump feed points of rc_top: net, layer, x and y in um, on the M9 straps under each pad."
puts $handle "\[power\]"
foreach net {VDD VSS} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    set pad_x0 [expr {round(($x - $bump_pad / 2) * $dbu)}]
    set pad_x1 [expr {round(($x + $bump_pad / 2) * $dbu)}]
    set pad_y0 [expr {round(($y - $bump_pad / 2) * $dbu)}]
    set pad_y1 [expr {round(($y + $bump_pad / 2) * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$x1 <= $pad_x0 || $x0 >= $pad_x1 || $y1 <= $pad_y0 || $y0 >= $pad_y1} continue
      set centre [expr {($x0 + $x1) / 2}]
      for {set step -2} {$step <= 2} {incr step} {
        set point_y [expr {round(($y + $step * $bump_pad / 4.0 * 0.9) * $dbu)}]
        if {$point_y < $y0 || $point_y > $y1} continue
        lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$point_y / double($dbu)}]]
        incr found
      }
    }
    if {!$found} {
      error [format "pdn: no %s strap on M9 under the bump at %.3f %.3f" $net $x $y]
    }
  }
  puts $handle "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts [format "pdn: %d %s bumps, %d feed points" [llength [lsearch -all -index 0 $bumps $net]] $net [llength $points]]
}
close $handle

write_db $build_dir/3_pdn.odb
