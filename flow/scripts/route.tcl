source flow/settings/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# TECHNOLOGY AND DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
# Where the settings give a last iteration, the router stops there with what is left, and the
# stage still writes its database.
set route_options [expr {[info exists route_end_iteration] ? [list -droute_end_iter $route_end_iteration] : {}}]
detailed_route -output_drc $build_dir/reports/5_route_drc.rpt -verbose 1 {*}$route_options
check_antennas -report_file $build_dir/reports/5_route_antennas.rpt

set markers 0
if {[file exists $build_dir/reports/5_route_drc.rpt]} {
  foreach line [split [exec cat $build_dir/reports/5_route_drc.rpt] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
}
set handle [open $build_dir/reports/5_route.summary.rpt w]
puts $handle "router violations $markers"
close $handle
puts "route: $markers router violations"

write_db $build_dir/5_route.odb

# EXTRACTION
# For the repair that follows. Extraction drops the router's patches from the database, so it
# comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_route.spef
