source flow/settings/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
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
read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $sdc_flow
set_propagated_clock [all_clocks]

# FILL
# Repair leaves cells of three threshold flavours, and each needs fill of its own implant
# beside it.
set fill_cells [concat {*}[lmap flavor {L R SL} {lmap master $fill_masters {regsub {_L$} $master "_$flavor"}}]]
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches from the database.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so each corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $build_dir/6_final.spef
}
# The port budgets count from the register nearest the mean clock arrival, chosen when the
# constraints are read, so they are read again on the extracted parasitics, as sign-off reads
# them. Read before the SPEF, they had put the input hold of B17's ECO on another register
# (fill_nexthop[18]: +8.8 ps there, -14.3 ps on sign-off's register).
read_sdc $sdc_func
read_sdc $sdc_flow

# REPORTS
set report $build_dir/reports/6_final
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $report.timing.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 >> $report.timing.rpt

set slew_max 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
set handle [open $report.summary.rpt w]
puts $handle [format "clock pin slew at most %.1f ps (%s), limit %s" $slew_max $slew_pin $clock_slew_limit]
close $handle
report_design_area >> $report.summary.rpt
report_tns -max -digits 1 >> $report.summary.rpt
report_worst_slack -max -digits 1 >> $report.summary.rpt
report_tns -min -digits 1 >> $report.summary.rpt
report_worst_slack -min -digits 1 >> $report.summary.rpt
report_clock_skew -setup -scenes $slow_corner -digits 1 >> $report.summary.rpt
report_clock_skew -hold -scenes $fast_corner -digits 1 >> $report.summary.rpt
report_checks -path_delay max -scenes $slow_corner -format end -group_path_count 5 -digits 1 >> $report.summary.rpt
report_checks -path_delay min -scenes $fast_corner -format end -group_path_count 5 -digits 1 >> $report.summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
tee -file $report.summary.rpt -append -quiet {report_cell_usage}
puts [exec cat $report.summary.rpt]
