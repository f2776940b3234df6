source flow/settings/$::env(DESIGN).tcl
source flow/scripts/scan.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# LIBRARIES AND DATABASE
# Setup is repaired at the slow corner and hold at the fast one, so both are loaded.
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
read_db $build_dir/4_place.odb
read_sdc $sdc_func
read_sdc $sdc_flow

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# CLOCK GATES
set block [ord::get_db_block]
lassign $clock_gate_masters small_gate large_gate
set large_master [[ord::get_db] findMaster $large_gate]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $small_gate} {
    $inst swapMaster $large_master
  }
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs well ahead of the
# registers. Their clock pins leave the clock net for the build and join the register tree after.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# CLOCK TREE
# Only the clock port and the gated nets of more than gated_tree_min_sinks flops get a tree.
# Given trees of their own, the small gates' flops sat two buffers below the gate, so the gate's
# clock pin came that much earlier than the flops and its enable lost the time.
set clock_nets [list [[$block findBTerm $clock_port] getNet]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $large_gate} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[llength [$net getITerms]] > $gated_tree_min_sinks} {
    lappend clock_nets $net
  }
}
set clock_net_names [join [lmap net $clock_nets {$net getName}] " "]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets \
  -clk_nets $clock_net_names

# Each macro clock pin gets a leaf buffer of its own beside the pin, fed from the net above the
# nearest register leaf, so that it is clocked with the registers. Leaves that feed only
# clock gates sit higher in the tree and are passed over. Every buffer on a clock net
# belongs to the tree.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        set sinks 1
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

set index 0
foreach {iterm net} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best inf
  foreach leaf [clock_leaves $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "clock: no register leaf below [$net getName] for [[$iterm getInst] getName]"
  }
  set parent [[[$nearest getInst] findITerm A] getNet]
  $iterm connect [clock_buffer macro_$index $macro_clock_buffer $x $y $parent]
  puts "clock: [[$iterm getInst] getName] from [$parent getName]"
  incr index
}

# GATED LEAVES
# The flops of a small gate lie up to 70 um apart, too far for the gate's own drive, so one
# buffer at their centre drives them.
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $large_gate} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net in $clock_nets} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set leaf [clock_buffer gated_$index $gated_clock_buffer [expr {$x / [llength $sinks]}] \
    [expr {$y / [llength $sinks]}] $net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
  incr index
}
puts "clock: $index gated nets buffered"
detailed_placement

# PROPAGATED CLOCKS
# The port budgets count from the registers' mean arrival, which exists only with the tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $sdc_flow
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set report $build_dir/reports/5_cts
report_checks -path_delay max -scenes $slow_corner -group_path_count $report_paths \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 > $report.timing.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count $report_paths \
  -format full_clock_expanded -fields {slew capacitance fanout input_pin} -digits 1 >> $report.timing.rpt

set handle [open $report.summary.rpt w]
set slew_max 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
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
puts [exec cat $report.summary.rpt]

write_db $build_dir/5_cts.odb
