source flow/settings/$::env(DESIGN).tcl
source flow/scripts/fences.tcl
set_thread_count $::env(THREADS)
set legalize_options [expr {[info exists legalize_displacement] ? [list -max_displacement $legalize_displacement] : {}}]
file mkdir $build_dir/reports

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
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
# Repair sizes its buffers by the layers' resistance, although the timing reads the SPEF.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# EXTRACTED PARASITICS
# Nets that the repair changes are estimated from the incremental global route, and the rest
# keep their extracted values, read over the estimate. Without the estimate a changed net kept
# its old extraction: a round that put most of a register's ten loads behind a new buffer still
# timed its output at about 20 fF, and its scan shift missed hold by 22 ps once extracted (E2).
global_route -start_incremental
# A second ECO on a database that has been through the final stage stopped in the first slew
# repair, where the resizer could not rebuild a net's tree from its global route (RSZ-0074,
# R10). Where the settings ask for it, the changed nets are estimated from placement instead.
if {[info exists eco_estimate_placement] && $eco_estimate_placement} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/5_route.spef
}
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so they are read again on the extracted parasitics, as sign-off reads
# them. Read before the SPEF, they had put the input hold of B17's ECO on another register
# (fill_nexthop[18]: +8.8 ps there, -14.3 ps on sign-off's register).
read_sdc $sdc_func
read_sdc $sdc_flow
set report $build_dir/reports/5_eco
report_tns -max -digits 1 > $report.summary.rpt
report_worst_slack -max -digits 1 >> $report.summary.rpt
report_tns -min -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt

# REPAIR
# Only new and resized cells are meant to move in legalization. Every net on a cell that is
# new, resized or moved loses its wires and is routed again, so the rest of the routing stands.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
repair_design -slew_margin 10 -cap_margin 10
# Rebuffering on the extracted parasitics stopped the resizer (signal 11 in makeBufferedNet),
# so setup is repaired by sizing and pin swaps. The sizing may take SLVT cells, as placement's
# setup repair does: with LVT alone, R7's walker paths kept -22.8 ps after 43 upsizes.
# A resized cell's nets are timed on the global route's estimate from then on, which reads
# faster than their extraction, so the settings can give the repair a margin (R8: +0.0 ps
# here and -22.5 ps after the final stage, R9 with a margin of 25 ps: +22.7 and -20.4 ps).
set setup_options [expr {[info exists eco_setup_margin] ? [list -setup_margin $eco_setup_margin] : {}}]
# Unbarring the flavours unbars every cell of them, so the repair's other bars are set again:
# without them it took the SLVT delay cells for buffers on setup paths (K3's repair round: four
# BUFx2 and BUFx3 became HB2xp67 and HB3xp67, 53.6 to 64.2 ps each, on the walker's request
# path, which ended at -65.6 ps; with the bars +23.8 ps, R16). Of the barred kinds only the
# scan flops may take the faster flavour, which keeps a flop's footprint, pins and scan
# function: with them barred too, K4's bank read -40.6 ps after its final stage against K3's
# -33.6 ps, whose repair had taken three SLVT scan flops.
unset_dont_use $repair_timing_flavors
set_dont_use [lmap pattern $repair_dont_use {
  expr {$pattern in $repair_timing_flavors || [string match SDF* $pattern] ? [continue] : $pattern}
}]
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100 -max_passes 5 \
  {*}$setup_options
set_dont_use $repair_timing_flavors
set hold_options [expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
if {[info exists hold_skipped_blocks]} {
  set skipped_pins [get_pins -quiet [lmap cell [get_cells -quiet -filter "ref_name =~ $hold_skipped_blocks" *] {
    string cat [get_full_name $cell] / $block_clock_pin
  }]]
  set_false_path -hold -from $skipped_pins
}
# Hold repair may take the kit's delay cells, which the repair's dont-use list bars otherwise.
if {[info exists hold_delay_cells]} {
  unset_dont_use $hold_delay_cells
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {[info exists hold_delay_cells]} {
  set_dont_use $hold_delay_cells
}
if {[info exists hold_skipped_blocks]} {
  unset_path_exceptions -hold -from $skipped_pins
}

# New cells that repair put inside a region, or whose every neighbour is in one region, join
# that region. The legalizer keeps other cells out of regions, and in R4 it moved repair's
# buffers on nets along the pass-through channel up to 101 um away, one of them ahead of a
# hold cell that then drove the long wire at 661 ps of slew.
if {[info exists eco_join_regions] && $eco_join_regions} {
  set joined 0
  set region_boxes {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    foreach entry $region_boxes {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[dict exists $before [$inst getName]] || [$inst getGroup] ne "NULL"} continue
      set groups {}
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set group [$other_inst getGroup]
          if {$group ne "NULL"} {
            if {$group ni $groups} {
              lappend groups $group
            }
          } elseif {[dict exists $before [$other_inst getName]]} {
            set outside 1
          }
        }
        if {[$net getBTerms] ne ""} {
          set outside 1
        }
      }
      if {$outside || [llength $groups] != 1} continue
      [lindex $groups 0] addInst $inst
      incr joined
      set changed 1
    }
  }
  puts "eco: $joined new cells joined their neighbours' region"
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists tag_master]} {
  fence_macro_buffers $tag_master
}
detailed_placement {*}$legalize_options
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
set changed_names {}
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  lappend changed_names $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set congestion_options [expr {[info exists grt_allow_congestion] && $grt_allow_congestion ? "-allow_congestion" : ""}]
global_route -end_incremental {*}$congestion_options

# Nets on the cells beside a changed cell, in its row and the rows above and below, lose their
# wires too, once the global router has routed the changed nets: a net that loses its wires
# while the router is in incremental mode is routed again by it, one net after another (B17's
# ECO spent 50 min there and was stopped). Routing only the changed nets had stopped on an
# untouched neighbour's pin without an access point (DRT-1231), and routing every net again
# from the guides, with 2,022 hold buffers, had not converged after 40 iterations (B16).
set dbu [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach [expr {int($eco_neighbour_reach * $dbu)}]
set bucket [expr {2 * $dbu}]
array set place_buckets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  for {set column [expr {[$box xMin] / $bucket}]} {$column <= [$box xMax] / $bucket} {incr column} {
    lappend place_buckets($row,$column) $inst
  }
}
set neighbours 0
foreach name $changed_names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set x_min [expr {[$box xMin] - $reach}]
  set x_max [expr {[$box xMax] + $reach}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    for {set column [expr {$x_min / $bucket}]} {$column <= $x_max / $bucket} {incr column} {
      if {![info exists place_buckets($near_row,$column)]} continue
      foreach other $place_buckets($near_row,$column) {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
          odb::dbWire_destroy [$net getWire]
          incr neighbours
        }
      }
    }
  }
}
array unset place_buckets
puts "eco: $changed cells new, resized or moved, $rerouted nets rerouted, $neighbours beside them"

# DETAILED ROUTE
# A pin that still has no access point stops the router (DRT-1231). The router keeps its own
# copy of the design within a session, and after a run that stopped mid-route the next run in
# the same session froze with violations that it could not remove (K1's top: 13,427 after the
# third attempt, 2,060 in its second round). So each further attempt runs in a process of its
# own (flow/scripts/eco_route.tcl) on the database as it was before routing, with the nets of
# every pin named so far taken off, up to eco_route_attempts in all. On a route that ended with
# violations left, the router would work on those too, so the settings can give it a last
# iteration.
set route_log $build_dir/reports/5_eco_route_attempt.log
set route_options [expr {[info exists eco_route_end_iteration] ? [list -droute_end_iter $eco_route_end_iteration] : {}}]
set unrouted_db $build_dir/5_eco_unrouted.odb
set no_access_file $build_dir/reports/5_eco_no_access.txt
file delete -force $no_access_file
write_db $unrouted_db
set routed_here [expr {![catch {tee -file $route_log [list detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1 {*}$route_options]} error]}]
set no_access {}
for {set attempt 2} {!$routed_here} {incr attempt} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [exec cat $route_log]]
  if {$attempt > $eco_route_attempts || [llength $pins] == 0} {
    error "eco: detailed route failed on attempt [expr {$attempt - 1}]: $error"
  }
  foreach {match pin} $pins {
    lappend no_access $pin
    puts "eco: attempt [expr {$attempt - 1}] stopped at $pin without an access point; its net is routed again"
  }
  set handle [open $no_access_file w]
  puts $handle [join $no_access "\n"]
  close $handle
  if {![catch {exec openroad -no_init -exit flow/scripts/eco_route.tcl > $route_log 2>@1} error]} {
    break
  }
}
file delete -force $unrouted_db
set markers 0
if {[file exists $build_dir/reports/5_eco_drc.rpt]} {
  foreach line [split [exec cat $build_dir/reports/5_eco_drc.rpt] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
}
puts "eco: $markers router violations"
set handle [open $report.summary.rpt a]
puts $handle "router violations $markers"
close $handle
# A route in a process of its own wrote the stage's database itself.
if {$routed_here} {
  write_db $build_dir/5_eco.odb
}
