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
set_wire_rc -clock -layer M5

# EXTRACTED PARASITICS
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/5_route.spef
}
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
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Rebuffering on the extracted parasitics stopped the resizer (signal 11 in makeBufferedNet),
# so setup is repaired by sizing and pin swaps.
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -repair_tns 100 -max_passes 5
set hold_options [expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
if {[info exists hold_skipped_blocks]} {
  set skipped_pins [get_pins -quiet [lmap cell [get_cells -quiet -filter "ref_name =~ $hold_skipped_blocks" *] {
    string cat [get_full_name $cell] / $block_clock_pin
  }]]
  set_false_path -hold -from $skipped_pins
}
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
if {[info exists hold_skipped_blocks]} {
  unset_path_exceptions -hold -from $skipped_pins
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
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $changed cells new, resized or moved, $rerouted nets rerouted"
global_route -end_incremental

# Every signal wire then goes, and the router starts again from the guides. Routing only the
# changed nets stopped on a pin without an access point (DRT-1231) beside wires that the ECO
# had not touched.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1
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
write_db $build_dir/5_eco.odb
