source flow/settings/$::env(DESIGN).tcl
source flow/scripts/scan.tcl
source flow/scripts/fences.tcl
set_thread_count $::env(THREADS)
set legalize_options [expr {[info exists legalize_displacement] ? [list -max_displacement $legalize_displacement] : {}}]
set stop_after [expr {[info exists ::env(PLACE_STOP)] ? $::env(PLACE_STOP) : "detail"}]
file mkdir $build_dir/reports

# LIBRARIES AND DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs($slow_corner) {
  read_liberty $lib
}
read_db $build_dir/3_pdn.odb
tee -file $build_dir/reports/sdc_func.log -quiet [list read_sdc $sdc_func]
tee -file $build_dir/reports/sdc_func.log -quiet -append [list read_sdc $sdc_flow]

# PARASITICS
# Clock nets are estimated on the layer that the settings name for them, rather than the kit's
# average layer.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# CHECKS
# A stage stops on a constraint that names nothing, an endpoint without a check, a macro
# off the core or on another, or a supply pin without its net.
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc flow_checks {report_dir placed} {
  set problems {}
  foreach line [split [read_text $report_dir/sdc_func.log] "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend problems "constraints: $line"
    }
  }

  tee -file $report_dir/check_setup.rpt -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  foreach line [split [read_text $report_dir/check_setup.rpt] "\n"] {
    if {[string trim $line] ne ""} {
      lappend problems "timing: [string trim $line]"
    }
  }

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro: $name is outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "macro: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend problems "macro: $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend problems "supply: [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
  # Before legalization the cells sit between rows, so only the grid itself is judged.
  set grid_args [expr {$placed ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
      lappend problems "supply: $net $message"
    }
  }

  foreach problem [lrange $problems 0 49] {
    puts "CHECK $problem"
  }
  if {[llength $problems] > 0} {
    error "[llength $problems] flow check failures"
  }
  puts "checks: clean"
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The placer's own buffering only sizes its bins. Kept, it left chains of buffers between
# neighbouring gates once the cells had gathered, so repair starts afresh after placement.
# Where the settings give a margin, the target density is that much over the share of the
# free rows that the movable cells take, so that both revisions spread alike.
if {[info exists place_density_margin]} {
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set fixed_area 0.0
  set movable_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
      set fixed_area [expr {$fixed_area + $area}]
    } else {
      set movable_area [expr {$movable_area + $area}]
    }
  }
  set place_density [expr {$movable_area / ($row_area - $fixed_area) + $place_density_margin}]
  puts [format "placement: target density %.3f" $place_density]
}
set place_options [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$place_options -density $place_density -keep_resize_below_overflow 0

# PASS-THROUGH PORT BUFFERS
# Each bus port's buffer moves onto the flop that it feeds or is fed by (through an inverter on
# the way out, since the scan flops have only QN), and legalization sets it beside that flop.
# Left where the placer puts them, the buffers crowd the channel's mouth next to the pins, and
# every port wire turns into the channel there.
proc nearest_flop {net skipped depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $skipped} continue
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {$depth == 0} continue
    foreach other [$inst getITerms] {
      if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
      set found [nearest_flop [$other getNet] $inst [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

if {[info exists passthru_ports]} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $passthru_ports [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    if {[[$buffer getMaster] getName] ne $passthru_port_buffer} {
      error "placement: port [$bterm getName] has no $passthru_port_buffer"
    }
    set inner [$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]]
    set flop [nearest_flop [$inner getNet] $buffer 1]
    if {$flop ne ""} {
      $buffer setLocation {*}[$flop getLocation]
      incr moved
    }
  }
  puts "placement: $moved pass-through port buffers moved to their flops"
}

# An input's buffer on its flop left the outside driver up to 186 um of wire and 375 ps of
# slew, where the placer pulls the flop toward stage 2. Where the settings give a spread, each
# input buffer instead sits at the region's edge end, the nets from farther pins nearer the
# edge, each side of the channel on its own M7 tracks.
if {[info exists passthru_input_spread]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set sides {north {} south {}}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $passthru_ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set box [lindex [[[$buffer getGroup] getRegion] getBoundaries] 0]
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set side [expr {$pin_y > [$box yMax] ? "north" : "south"}]
    set distance [expr {$side eq "north" ? $pin_y - [$box yMax] : [$box yMin] - $pin_y}]
    dict lappend sides $side [list $buffer $distance $box]
  }
  set spread [expr {round($passthru_input_spread * $dbu)}]
  foreach side {north south} {
    set entries [lsort -real -decreasing -index 1 [dict get $sides $side]]
    set count [llength $entries]
    set rank 0
    foreach entry $entries {
      lassign $entry buffer distance box
      set x [expr {[$box xMin] + $spread * $rank / max($count, 1)}]
      set y [expr {$side eq "north" ? [$box yMax] - [[$buffer getMaster] getHeight] : [$box yMin]}]
      $buffer setLocation $x $y
      incr rank
    }
  }
  puts "placement: pass-through input buffers spread over [format %.1f $passthru_input_spread] um at the region's end"
}

# PASS-THROUGH INPUT GATES
# A clock gate whose enable comes from a bus input is clocked ahead of its flops, so the port's
# budget leaves its enable little time. The placer set the stage-1 gate in the middle of its
# region, 46 um from the input's buffer, and its enable logic at the far end (T5: -65.2 ps).
# The gate and the cells between the buffer and its enable move onto the buffer instead.
proc cells_toward {net target depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$iterm eq $target} {
      lappend found $inst
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set below [cells_toward [$output getNet] $target [expr {$depth - 1}]]
      if {[llength $below] > 0} {
        lappend found $inst {*}$below
      }
    }
  }
  return [lsort -unique $found]
}

if {[info exists passthru_input_gates]} {
  foreach {port gate} $passthru_input_gates {
    set bterm [[ord::get_db_block] findBTerm $port]
    set inst [[ord::get_db_block] findInst $gate]
    if {$bterm eq "NULL" || $inst eq "NULL"} {
      error "placement: no port $port or gate $gate"
    }
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set cells [cells_toward [[$buffer findITerm Y] getNet] [$inst findITerm ENA] 3]
    if {[lsearch -exact $cells $inst] < 0} {
      error "placement: $gate is not within three cells of $port"
    }
    foreach cell $cells {
      $cell setLocation {*}[$buffer getLocation]
    }
    puts "placement: $gate and [expr {[llength $cells] - 1}] cells of its enable moved to the buffer of $port"
  }
}

# SCAN CHAINS
# A level names its chains, or gets one chain of its clock for each pair of scan ports.
if {![info exists scan_chains]} {
  set scan_chains [lmap head $scan_in_ports tail $scan_out_ports {list $clock_port $head $tail}]
}
if {![info exists scan_band]} {
  set scan_band 5.4
}
scan_stitch [dict values $scan_flop_map] $scan_chains $scan_band $build_dir/reports/scan_chains.txt
if {[info exists scan_enable_leaf]} {
  scan_enable_tree $scan_enable_port {*}$scan_enable_leaf $scan_enable_trunk
}
if {[info exists reset_registers]} {
  foreach register $reset_registers {
    register_tree $register {*}$scan_enable_leaf $scan_enable_trunk
  }
}
eliminate_dead_logic

estimate_parasitics -placement
report_worst_slack -max -digits 1
global_connect
write_db $build_dir/3_gpl.odb
flow_checks $build_dir/reports 0
if {$stop_after eq "global"} {
  exit
}

# The legalizer reads a density cap as a hard blockage, so the caps turn soft once global
# placement has used them. Destroying them instead crashes the resizer later in the run.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

# REPAIR
# Clocks are still ideal here, so hold waits for the tree. Slew and load are repaired with
# 10% to spare, because legalization lengthens some nets afterwards.
estimate_parasitics -placement
repair_design -max_wire_length $repair_max_wire_length -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
# Setup repair alone may swap cells to SLVT, so the share stays with the paths that need it.
unset_dont_use $repair_timing_flavors
set_dont_use [lmap pattern $repair_dont_use {
  expr {$pattern in $repair_timing_flavors ? [continue] : $pattern}
}]
repair_timing -setup -repair_tns 100 -max_passes 10

# DETAILED PLACEMENT
if {[info exists tag_master]} {
  fence_macro_buffers $tag_master
}
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose
global_connect
flow_checks $build_dir/reports 1

# REPORTS
# Timing is at the slow corner with ideal clocks, so it leaves out the tree's skew.
estimate_parasitics -placement
set report $build_dir/reports/4_place
# The scan enable reaches every flop, so its paths get a group of their own in the reports.
group_path -name scan_enable -from [get_ports $scan_enable_port]
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $report.timing.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $report.endpoints.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 flops 0 gates 0 buffers 0 macros 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  dict incr counts cells
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts gates
  } elseif {[string match BUF* $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu - $macro_area}]
set handle [open $report.summary.rpt w]
puts $handle [format "cells %d (flops %d, clock gates %d, buffers %d), macros %d" \
  {*}[dict values $counts]]
puts $handle [format "cell area %.1f um2 incl. taps, utilization outside macros %.1f%%" \
  $cell_area [expr {100 * $cell_area / $free_area}]]
close $handle
report_tns -digits 1 >> $report.summary.rpt
report_worst_slack -max -digits 1 >> $report.summary.rpt
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] scan_enable] {
  report_checks -path_delay max -path_group $group -format end -digits 1 >> $report.summary.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
puts [exec cat $report.summary.rpt]

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
