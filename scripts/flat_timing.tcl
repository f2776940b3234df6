source scripts/check_common.tcl

# INPUTS
# One corner and one mode a session: setup at SS, hold at FF. Both levels' netlists are read
# into one design, and each bank copy gets the bank's parasitics under its own instance.
require_env {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF}
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
if {$corner ni {SS FF}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set sdc constraints/rc_top_$mode.sdc
set estimated [expr {[info exists env(FLAT_ESTIMATED)] && $env(FLAT_ESTIMATED) eq "1"}]
foreach path [list $env(FLAT_TOP_NETLIST) $env(FLAT_BANK_NETLIST) $env(FLAT_TOP_SPEF) $env(FLAT_BANK_SPEF) $sdc] {
  require_file $path
}
set paths [expr {[info exists env(FLAT_PATHS)] ? $env(FLAT_PATHS) : 5}]
if {![info exists env(FLOW_HOME)]} {
  set env(FLOW_HOME) /opt/orfs/flow
}
puts "flat_timing $check at $corner, mode $mode"
puts "netlists: $env(FLAT_TOP_NETLIST), $env(FLAT_BANK_NETLIST)"

# DESIGN
suppress_msg 1212
set platform $env(FLOW_HOME)/platforms/asap7
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$master.lib
}
read_verilog $env(FLAT_BANK_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design rc_top
set banks [get_cells -filter "ref_name == rc_bank" *]
if {[llength $banks] != 4} {
  stop "[llength $banks] rc_bank instances in the top, expected 4"
}

# PARASITICS
read_spef $env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $env(FLAT_BANK_SPEF)
}
if {$estimated} {
  puts "parasitics: ESTIMATED from placement ($env(FLAT_TOP_SPEF), $env(FLAT_BANK_SPEF)), not extracted"
} else {
  puts "parasitics: $env(FLAT_TOP_SPEF), $env(FLAT_BANK_SPEF) under [join [lmap bank $banks {get_full_name $bank}] {, }]"
}

# CONSTRAINTS
# A netlist whose clock ports still drive registers directly has no tree, and is timed with
# ideal clocks. With a tree, the port budgets count from the registers' mean arrival, as in the
# flow and in sign-off, and the constraints measure it only when they are read with the tree
# marked as built. Read without the mark, every port path of R5 came out about 450 ps late.
set direct_sinks 0
foreach port [all_inputs] {
  set net [get_nets -quiet [get_name $port]]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      incr direct_sinks
    }
  }
}
if {$direct_sinks == 0} {
  set ::clock_tree_built 1
}
read_sdc $sdc
foreach clock [all_clocks] {
  if {[get_nets -quiet [get_name $clock]] eq ""} {
    stop "clock [get_name $clock] has no net of its name"
  }
}
if {$direct_sinks > 0} {
  puts "clocks: IDEAL, the netlists have no clock tree ($direct_sinks register pins on the input ports' nets)"
} else {
  set_propagated_clock [all_clocks]
  puts "clocks: propagated, port budgets from the registers' mean arrival"
}
# The banks' data macros carry their level's 10% derate, which the top's constraints cannot
# name, since the top holds no such macro.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
# The tester holds both test controls low in functional operation (the specification's test
# port table). The shift constraints set them high themselves.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts "case analysis: scan_en 0, scan_mode 0"
}

# WHOLE DESIGN
set worst [sta::worst_slack_cmd $path_delay]
set total [sta::total_negative_slack_cmd $path_delay]
puts [format "worst %s slack %.1f ps, total negative slack %.1f ps" $check [expr {$worst * 1e12}] [expr {$total * 1e12}]]
expect {$worst >= 0} [format "%s %s at %s: worst slack %.1f ps" $mode $check $corner [expr {$worst * 1e12}]]

# ACROSS THE PARTITION BOUNDARY
# Paths through any pin of a bank copy, the worst first, and the worst of each path group in full.
set boundary [get_pins -of_objects $banks]
set ends [find_timing_paths -path_delay $path_delay -through $boundary -group_path_count $paths]
set ends [lrange [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 [expr {$paths - 1}]]
if {[llength $ends] == 0} {
  fail "no $check path crosses a partition boundary"
} else {
  set boundary_worst [lindex $ends 0 0]
  puts "worst $check paths across a partition boundary:"
  foreach entry $ends {
    lassign $entry slack end
    set start_pin [get_property [get_property $end startpoint] full_name]
    set end_pin [get_property [get_property $end endpoint] full_name]
    puts [format "  %8.1f ps  %s -> %s" $slack $start_pin $end_pin]
  }
  report_checks -path_delay $path_delay -through $boundary -group_path_count 1 -format full_clock_expanded -digits 1
  expect {$boundary_worst >= 0} [format "%s %s at %s across a partition boundary: worst slack %.1f ps" \
    $mode $check $corner $boundary_worst]
}

finish "flat_timing $mode $check $corner"
