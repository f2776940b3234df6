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
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $sdc_flow
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# GLOBAL ROUTE
# The router stops with an error while any overflow remains, and so does this stage. Where the
# settings allow congestion, the overflow left after the iterations goes to the detailed router,
# and the congestion report and the log's final table give its size and place.
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_options [expr {[info exists grt_allow_congestion] && $grt_allow_congestion ? "-allow_congestion" : ""}]
pin_access
global_route -congestion_iterations $congestion_iterations {*}$congestion_options \
  -congestion_report_file $build_dir/reports/5_grt_congestion.rpt -verbose
set report $build_dir/reports/5_grt
estimate_parasitics -global_routing
report_tns -max -digits 1 > $report.summary.rpt
report_worst_slack -max -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt

# REPAIR
# Repair at global route moves only a few cells, whose nets are then routed again.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
set setup_options [expr {[info exists grt_setup_margin] ? [list -setup_margin $grt_setup_margin] : {}}]
repair_timing -setup -repair_tns 100 -max_passes 5 {*}$setup_options
# Setup repair removes buffers too, which left nets of 70 um over the slew limit.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
# Where the settings leave hold to the ECO on the extracted routing, this stage repairs setup only.
set grt_hold [expr {![info exists grt_hold_repair] || $grt_hold_repair}]
set hold_options [expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
# Where the settings name blocks whose views misstate hold, paths from them are left out.
if {[info exists hold_skipped_blocks]} {
  set skipped_pins [get_pins -quiet [lmap cell [get_cells -quiet -filter "ref_name =~ $hold_skipped_blocks" *] {
    string cat [get_full_name $cell] / $block_clock_pin
  }]]
  set_false_path -hold -from $skipped_pins
}
if {$grt_hold} {
  # Hold repair may take the kit's delay cells, which the repair's dont-use list bars otherwise.
  if {[info exists hold_delay_cells]} {
    unset_dont_use $hold_delay_cells
  }
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  if {[info exists hold_delay_cells]} {
    set_dont_use $hold_delay_cells
  }
}
if {[info exists hold_skipped_blocks]} {
  unset_path_exceptions -hold -from $skipped_pins
}
global_route -start_incremental
if {[info exists tag_master]} {
  fence_macro_buffers $tag_master
}
detailed_placement {*}$legalize_options
global_route -end_incremental {*}$congestion_options -congestion_report_file $build_dir/reports/5_grt_incremental.rpt

# SETUP AFTER HOLD
# Where the settings ask for it, setup is repaired once more on the legalized cells, because
# hold buffers and their legalization lengthen some setup paths again.
if {[info exists grt_setup_after_hold] && $grt_setup_after_hold} {
  estimate_parasitics -global_routing
  repair_design -slew_margin 10 -cap_margin 10
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -max_passes 20
  global_route -start_incremental
  if {[info exists tag_master]} {
    fence_macro_buffers $tag_master
  }
  detailed_placement {*}$legalize_options
  global_route -end_incremental {*}$congestion_options -congestion_report_file $build_dir/reports/5_grt_setup.rpt
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected to find nothing.
if {[check_antennas -report_file $build_dir/reports/5_grt_antennas.rpt] > 0} {
  repair_antennas
  check_placement -verbose
}

estimate_parasitics -global_routing
report_tns -max -digits 1 >> $report.summary.rpt
report_worst_slack -max -digits 1 >> $report.summary.rpt
report_tns -min -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt
report_checks -path_delay max -scenes $slow_corner -format end -group_path_count 5 -digits 1 >> $report.summary.rpt
report_checks -path_delay min -scenes $fast_corner -format end -group_path_count 5 -digits 1 >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $report.timing.rpt
puts [exec cat $report.summary.rpt]
write_db $build_dir/5_grt.odb

