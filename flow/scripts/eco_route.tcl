source flow/settings/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)

# TECHNOLOGY AND DATABASE
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/5_eco_unrouted.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS WITHOUT ACCESS
set block [ord::get_db_block]
foreach pin [split [string trim [exec cat $build_dir/reports/5_eco_no_access.txt]] "\n"] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} {
    error "eco route: the router named pin $pin, which the database does not hold"
  }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# DETAILED ROUTE
set route_options [expr {[info exists eco_route_end_iteration] ? [list -droute_end_iter $eco_route_end_iteration] : {}}]
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1 {*}$route_options
write_db $build_dir/5_eco.odb
