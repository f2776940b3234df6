source flow/settings/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# THRESHOLD SWAPS IN PLACE
# The last setup misses after an ECO round are mended by swapping cells on the failing paths to
# the kit's faster threshold flavour. The kit's flavours of a cell differ only in their implant
# layers, so a swapped cell keeps its place and its wires, and nothing is routed again: the
# stage reads a round's ECO database (no fill) with that round's extraction, whose wires are the
# same, and writes an ECO database for the final stage. A swap is kept only where the worst hold
# slack at the fast corner stays at or above its value before the swap, or zero.

# LIBRARIES AND DATABASE
suppress_message STA 1111
suppress_message STA 1140
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SWAP_START_DB)
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $::env(SWAP_START_SPEF)
}
read_sdc $sdc_func
read_sdc $sdc_flow
set block [ord::get_db_block]
set db [ord::get_db]

# A master's footprint: its size, pin shapes and routing obstructions.
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}
proc worst {min_max} {
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  set value inf
  foreach end $ends {
    set value [expr {min($value, [get_property $end slack])}]
  }
  return $value
}

set setup_before [worst max]
set hold_before [worst min]
puts [format "swap: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set swapped {}
set refused 0
for {set pass 1} {$pass <= $eco_swap_passes} {incr pass} {
  set setup_now [worst max]
  if {$setup_now >= $eco_swap_setup_margin} break
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count $eco_swap_paths -endpoint_path_count 1 \
                 -slack_max $eco_swap_setup_margin] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
      # The clock network's cells are left as they are: a faster stage moves its registers'
      # clock away from the balance that the clock round set (K3: the five delay stages and
      # the drive of one leaf chain, swapped for a launch, put u_walker.count_q[3][1] 48.8 ps
      # before core_clk's mean, over the port register limit).
      if {[sta::is_clock $pin]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base] || [dict exists $swapped $name] || $name in $candidates} continue
      lappend candidates $name
    }
  }
  set kept 0
  foreach name $candidates {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set faster [$db findMaster [regsub {_(L|R)$} [$master getName] _SL]]
    if {$faster eq "NULL" || [footprint $master] ne [footprint $faster]} {
      incr refused
      continue
    }
    set hold_now [worst min]
    set setup_now [worst max]
    replace_cell $name [$faster getName]
    set hold_after [worst min]
    set setup_after [worst max]
    if {$hold_after < min(0.0, $hold_now) - 0.05 || $setup_after < $setup_now - 0.05} {
      replace_cell $name [$master getName]
      incr refused
      continue
    }
    dict set swapped $name [list [$master getName] [$faster getName]]
    incr kept
  }
  puts [format "swap: pass %d, %d of %d cells swapped, setup %.1f ps, hold %.1f ps" \
    $pass $kept [llength $candidates] [worst max] [worst min]]
  if {$kept == 0} break
}
set handle [open $build_dir/reports/5_swap.rpt w]
dict for {name masters} $swapped {
  puts $handle "$name [join $masters { -> }]"
}
close $handle
puts [format "swap: %d cells swapped in place, %d refused, setup %.1f ps, hold %.1f ps" \
  [dict size $swapped] $refused [worst max] [worst min]]
write_db $build_dir/5_eco.odb
