source flow/settings/$::env(DESIGN).tcl
source flow/scripts/scan.tcl
source flow/scripts/fences.tcl
set_thread_count $::env(THREADS)
set legalize_options [expr {[info exists legalize_displacement] ? [list -max_displacement $legalize_displacement] : {}}]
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
set_wire_rc -clock -layer $clock_wire_layer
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
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# A hardened block's clock pin leaves the net as well, because the tree builder drove its view's
# pin load (a whole register tree on a placed block) from a leaf buffer and put the pin 3.7 ns
# late. It is hooked up once the tree's arrivals are known.
set block_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macro_masters} continue
  set iterm [$inst findITerm $block_clock_pin]
  lappend block_clocks $iterm
  $iterm disconnect
}

# CLOCK TREE
# Only the clock port and the gated nets of more than gated_tree_min_sinks flops get a tree.
# Given trees of their own, the small gates' flops sat two buffers below the gate, so the gate's
# clock pin came that much earlier than the flops and its enable lost the time.
if {![info exists clock_ports]} {
  set clock_ports [list $clock_port]
}
set clock_nets [lmap port $clock_ports {[$block findBTerm $port] getNet}]

# Placement's repair buffers long gated nets as data. Where the settings ask for it, those
# buffers go before the build, and the gated nets get trees of the same kind as the rest.
proc gated_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend sinks {*}[gated_sinks $output]
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
  }
  return $sinks
}

if {[info exists gated_nets_unbuffered]} {
  set nets $clock_nets
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $large_gate} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  set moved 0
  foreach net $nets {
    foreach iterm [gated_sinks $net] {
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect $net
        incr moved
      }
    }
  }
  puts "clock: $moved clock pins taken off placement's buffers"
}

# GATE CLONES
# A small gate's flops can lie 76 um apart, and one leaf buffer over that span drove a long net.
# Where the settings give gated_clone_span, the flops are split by place into groups no wider and
# no taller than that (um). The gate keeps the group nearest to it, and each other group gets a
# copy of the gate at its centre, on the gate's clock, enable and scan enable nets.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found iterm_x iterm_y
    incr x $iterm_x
    incr y $iterm_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc span_groups {iterms span} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$width <= $limit && $height <= $limit} {
    return [list $iterms]
  }

  # Cut at the widest gap along the longer side
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set cut 1
  set gap -1
  for {set index 1} {$index < [llength $keyed]} {incr index} {
    set step [expr {[lindex $keyed $index 0] - [lindex $keyed $index-1 0]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  set sorted [lmap pair $keyed {lindex $pair 1}]
  return [concat [span_groups [lrange $sorted 0 $cut-1] $span] [span_groups [lrange $sorted $cut end] $span]]
}

if {[info exists gated_clone_span]} {
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $large_gate} continue
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] > $gated_tree_min_sinks} continue
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [span_groups $sinks $gated_clone_span]
    if {[llength $groups] < 2} continue

    lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
    set kept 0
    set best inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [centre_of [lindex $groups $index]] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best} {
        set best $distance
        set kept $index
      }
    }

    set copy 0
    foreach group [lreplace $groups $kept $kept] {
      incr copy
      set clone [odb::dbInst_create $block $large_master [$inst getName]_clone_$copy]
      lassign [centre_of $group] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$net getName]_clone_$copy]
      $output setSigType CLOCK
      [$clone findITerm GCLK] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
    }
    incr gates
    incr clones $copy
  }
  puts "clock: $gates small gates split by place, $clones clones added"
}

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
  -apply_ndr $clock_ndr -clk_nets $clock_net_names

# Each macro clock pin gets a leaf buffer of its own beside the pin, fed from the net above the
# nearest register leaf, so that it is clocked with the registers. Leaves that feed only
# clock gates or hardened blocks sit higher in the tree and are passed over. Every buffer on a
# clock net belongs to the tree.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      if {![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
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

# A north tag macro's clock pin is 43 um up its pin gap from the buffer at the gap's mouth.
# Where the settings ask for it, the macro clock wires are drawn wider, which cuts their
# resistance and the slew at the pin.
if {[info exists macro_clock_width]} {
  create_ndr -name macro_clock -width $macro_clock_width
  for {set wire 0} {$wire < $index} {incr wire} {
    assign_ndr -ndr macro_clock -net clknet_macro_$wire
  }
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
if {[info exists tag_master]} {
  fence_macro_buffers $tag_master
}
detailed_placement {*}$legalize_options

# PROPAGATED CLOCKS
# The port budgets count from the registers' mean arrival, which exists only with the tree.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_func
read_sdc $sdc_flow
estimate_parasitics -placement

# HARDENED BLOCK CLOCKS
# A block's registers are clocked at its pin plus its view's insertion, taken as the middle of
# the view's min and max clock tree paths. Each pin is fed from the trunk net (the port's net
# among them) whose arrival at its loads brings the block's registers nearest the mean of the
# top's registers. The feed's own delay is measured on a first hookup and the trunk chosen again.
proc rise_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc view_insertion {path pin} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp "pin\\(\"?$pin\"?\\)\\s*\\{(.*?)\n    \\}" $text -> pin_text]} {
    error "clock: $path has no pin $pin"
  }
  set values {}
  foreach kind {min max} {
    set pattern [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $pin_text -> value]} {
      error "clock: $path has no ${kind}_clock_tree_path on $pin"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Nets of the ungated tree whose every load is a tree buffer. A skew delay chain is no trunk.
proc clock_trunks {net} {
  set trunks {}
  set loads 0
  set driver [$net getFirstOutput]
  set trunk [expr {$driver eq "NULL" || ![string match clkbuf_skew_* [[$driver getInst] getName]]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set trunk 0
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend trunks {*}[clock_trunks [$output getNet]]
    }
  }
  if {$trunk && $loads > 0} {
    lappend trunks $net
  }
  return $trunks
}

proc register_mean {clock skipped_master} {
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL" && [get_property [get_cells -of_objects $pin] ref_name] ne $skipped_master} {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each trunk is offered with up to two delay buffers ahead of the feed, for finer steps.
proc clock_trunk_list {port {delay_stage 0}} {
  set trunks {}
  foreach net [clock_trunks [$port getNet]] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set time [rise_arrival [lindex $loads 0]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lassign [$port getFirstPinLocation] found x y
    } else {
      lassign [$driver getAvgXY] found x y
    }
    foreach extra {0 1 2} {
      lappend trunks [list $net [expr {$time + $extra * $delay_stage}] $x $y $extra]
    }
  }
  return $trunks
}

# Feed choice: the trunk whose arrival plus the feed's delay is nearest the target, where
# 10 um of extra wire counts as 1 ps.
proc nearest_trunk {trunks target stage x y} {
  set best inf
  set chosen ""
  foreach trunk $trunks {
    lassign $trunk net time trunk_x trunk_y
    set cost [expr {abs($time + $stage - $target) + (abs($trunk_x - $x) + abs($trunk_y - $y)) / 10000.0}]
    if {$cost < $best} {
      set best $cost
      set chosen $trunk
    }
  }
  return $chosen
}

# A feed is a chain of buffers from beside the trunk's driver to beside the pin, up the spine
# first and then across, one buffer every block_clock_spacing. Those that land on a macro
# are moved off it by the legalizer.
proc block_feed {index iterm trunk master spacing delay_master} {
  lassign $trunk net time trunk_x trunk_y extra
  for {set step 0} {$step < $extra} {incr step} {
    set net [clock_buffer block_${index}_delay_$step $delay_master $trunk_x $trunk_y $net]
  }
  lassign [$iterm getAvgXY] found x y
  set length [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
  set count [expr {int(ceil($length / ($spacing * 1000.0))) + 1}]
  set rise [expr {abs($y - $trunk_y)}]
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {$length * $step / double($count - 1)}]
    if {$along <= $rise} {
      set point_x $trunk_x
      set point_y [expr {$trunk_y + ($y > $trunk_y ? 1 : -1) * $along}]
    } else {
      set point_x [expr {$trunk_x + ($x > $trunk_x ? 1 : -1) * ($along - $rise)}]
      set point_y $y
    }
    set net [clock_buffer block_${index}_$step $master [expr {int($point_x)}] [expr {int($point_y)}] $net]
  }
  $iterm connect $net
}

proc remove_feed {index iterm} {
  set block [ord::get_db_block]
  $iterm disconnect
  foreach inst [$block getInsts] {
    if {![string match clkbuf_block_${index}_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc update_arrivals {} {
  if {[info exists ::tag_master]} {
    fence_macro_buffers $::tag_master
  }
  detailed_placement {*}$::legalize_options
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
}

# SKEW BALANCE
# The tree builder clocks a gate's pin with the registers, so each gate's flops come late by the
# gate and the tree below it, by 50 to 140 ps, and the register leaves alone spread by some 70 ps.
# Where the settings name the delay buffer for it, every leaf is delayed to the latest one. A gate
# whose leaves are all early gets delay stages ahead of its clock pin until its latest flop is
# due at the target, so that the pin leads its flops by no more than the gate and the gated tree,
# for the enable's sake. Every other register leaf gets its own chain of delay buffers and a
# driver for each group of its registers. Later passes set each chain again from the delays
# measured on the pass before.

# Registers split by place into groups of at most size within extent um (half perimeter)
proc sink_clusters {iterms size extent} {
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $size && $width + $height <= $extent * $dbu)} {
    return [list $iterms]
  }
  set keyed {}
  foreach iterm $iterms x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_clusters [lrange $sorted 0 $half-1] $size $extent] \
    [sink_clusters [lrange $sorted $half end] $size $extent]]
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])
    && ![string match ICG* [$master getName]]}]
}

# Nets of a clock from its port, through buffers and clock gates, each with its register pins
proc clock_leaf_nets {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set output NULL
    if {[string match BUF* $master_name]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master_name]} {
      set output [$inst findITerm GCLK]
    } elseif {[is_sink $iterm]} {
      lappend sinks $iterm
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaf_nets [$output getNet]]
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

proc iterm_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "clock: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_arrival {iterms} {
  set times [lmap iterm $iterms {iterm_arrival $iterm}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A chain from the net to the loads: delay buffers at the loads' centre and, where given, a
# driver for each group of loads.
proc delay_chain {name net loads count delay_master drive_master size extent} {
  foreach iterm $loads {
    $iterm disconnect
  }
  lassign [centre_of $loads] x y
  for {set step 0} {$step < $count} {incr step} {
    set net [clock_buffer ${name}_$step $delay_master $x $y $net]
  }
  if {$drive_master eq ""} {
    foreach iterm $loads {
      $iterm connect $net
    }
    return
  }
  set group_index 0
  foreach group [sink_clusters $loads $size $extent] {
    set leaf [clock_buffer ${name}_drive_$group_index $drive_master {*}[centre_of $group] $net]
    foreach iterm $group {
      $iterm connect $leaf
    }
    incr group_index
  }
}

proc chain_input {name} {
  set block [ord::get_db_block]
  set first [$block findInst clkbuf_${name}_0]
  if {$first eq "NULL"} {
    set first [$block findInst clkbuf_${name}_drive_0]
  }
  return [$first findITerm A]
}

proc remove_chain {name net loads} {
  set block [ord::get_db_block]
  foreach iterm $loads {
    $iterm disconnect
  }
  set names {}
  for {set step 0} {$step < 13} {incr step} {
    lappend names clkbuf_${name}_$step
  }
  for {set step 0} {[$block findInst clkbuf_${name}_drive_$step] ne "NULL"} {incr step} {
    lappend names clkbuf_${name}_drive_$step
  }
  foreach inst_name $names {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

proc clock_spread {port} {
  set times {}
  foreach leaf [clock_leaf_nets [$port getNet]] {
    foreach iterm [lindex $leaf 1] {
      lappend times [iterm_arrival $iterm]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Count of delay buffers that with the driver best make up the given delay: {count driver}.
# A leaf that is due less than half a driver later keeps no chain.
proc chain_choice {delay stage drive} {
  if {$delay < $drive / 2.0} {
    return {0 0}
  }
  set best inf
  set chosen {0 1}
  for {set count 0} {$count <= 12} {incr count} {
    set error [expr {abs($delay - $drive - $count * $stage)}]
    if {$error < $best} {
      set best $error
      set chosen [list $count 1]
    }
  }
  return $chosen
}

# Registers below a gate's output, with their arrivals
proc gate_sink_times {inst} {
  set times {}
  foreach leaf [clock_leaf_nets [[$inst findITerm GCLK] getNet]] {
    foreach iterm [lindex $leaf 1] {
      lappend times [iterm_arrival $iterm]
    }
  }
  return $times
}

if {[info exists skew_delay_buffer]} {
  report_worst_slack -max -digits 1
  set gate_chains {}
  set stage $skew_delay_stage
  set drive $skew_drive_stage
  set clock_ports_all $clock_ports
  set clock_ports $skew_balance_clocks
  foreach port_name $clock_ports {
    set port [$block findBTerm $port_name]
    puts [format "clock: %s registers before balance %.1f to %.1f ps, mean %.1f, %d registers" \
      $port_name {*}[clock_spread $port]]
    set latest 0
    foreach leaf [clock_leaf_nets [$port getNet]] {
      set latest [expr {max($latest, [mean_arrival [lindex $leaf 1]])}]
    }
    dict set targets $port_name [expr {$latest + $skew_drive_stage}]
    puts [format "clock: %s latest leaf %.1f ps" $port_name $latest]
  }

  # Gates whose leaves are all early
  set index 0
  foreach port_name $clock_ports {
    set target [dict get $targets $port_name]
    set gates 0
    foreach leaf [clock_leaf_nets [[$block findBTerm $port_name] getNet]] {
      foreach iterm [lindex $leaf 1] {
        set late([[$iterm getInst] getName]) [iterm_arrival $iterm]
      }
    }
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] eq "NULL"} continue
      set times {}
      set lead 0
      foreach leaf [clock_leaf_nets [[$inst findITerm GCLK] getNet]] {
        foreach iterm [lindex $leaf 1] {
          if {[info exists late([[$iterm getInst] getName])]} {
            lappend times $late([[$iterm getInst] getName])
          }
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          if {[get_property $pin slew_max] > $clock_slew_limit} {
            set lead $skew_drive_stage
          }
        }
      }
      if {![llength $times]} continue
      # A gate with flops slower than the limit stops a driver short, for their leaf drivers.
      set count [expr {int(floor(($target + $skew_tolerance - $lead - [tcl::mathfunc::max {*}$times]) / $stage))}]
      if {$count < 1} continue
      dict set gate_chains skew_gate_$index [list $inst [$clock_pin getNet] $count $target]
      delay_chain skew_gate_$index [$clock_pin getNet] [list $clock_pin] $count $skew_delay_buffer "" 0 0
      incr index
      incr gates
    }
    array unset late
    puts "clock: $port_name, $gates clock gates delayed"
  }
  update_arrivals

  # A gate chain that made any of its flops later than the target loses stages.
  set shortened 0
  dict for {name chain} $gate_chains {
    lassign $chain inst input_net count target
    set clock_pin [$inst findITerm CLK]
    set late_by [expr {[tcl::mathfunc::max {*}[gate_sink_times $inst]] - ($target + $skew_tolerance)}]
    if {$late_by <= 0} continue
    set gate_stage [expr {([iterm_arrival $clock_pin] - [iterm_arrival [[$block findInst clkbuf_${name}_0] findITerm A]]) / $count}]
    set fewer [expr {min($count, int(ceil($late_by / $gate_stage)))}]
    remove_chain $name $input_net [list $clock_pin]
    if {$count - $fewer > 0} {
      delay_chain $name $input_net [list $clock_pin] [expr {$count - $fewer}] $skew_delay_buffer "" 0 0
    }
    incr shortened
  }
  puts "clock: $shortened gate chains shortened"
  update_arrivals

  # Register leaves
  # A leaf is judged by its registers' mean, and one whose clock pins are slower than the limit
  # gets drivers by groups even when its mean is on time. The leaves of one chain go together.
  for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach port_name $clock_ports {
      set target [dict get $targets $port_name]
      set port [$block findBTerm $port_name]
      set chains {}
      foreach leaf [clock_leaf_nets [$port getNet]] {
        lassign $leaf net sinks
        set driver [$net getFirstOutput]
        set name ""
        if {$driver ne "NULL"} {
          regexp {^clkbuf_(skew_leaf_\d+)_drive_\d+$} [[$driver getInst] getName] -> name
        }
        if {$name eq ""} {
          foreach group [sink_clusters $sinks $skew_leaf_size $skew_leaf_extent] {
            dict set chains skew_leaf_$index [list $net $group 0]
            incr index
          }
        } else {
          set before {}
          if {[dict exists $chains $name]} {
            set before [lindex [dict get $chains $name] 1]
          }
          dict set chains $name [list [[chain_input $name] getNet] [concat $before $sinks] 1]
        }
      }
      dict for {name chain} $chains {
        lassign $chain input_net sinks present
        set slew_max 0.0
        foreach iterm $sinks {
          set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
        }
        set mean [mean_arrival $sinks]
        set error [expr {$mean - $target}]
        if {abs($error) <= $skew_tolerance && $slew_max <= $clock_slew_limit} continue
        if {$present} {
          set present [expr {$mean - [iterm_arrival [chain_input $name]]}]
          remove_chain $name $input_net $sinks
        }
        lassign [chain_choice [expr {$present - $error}] $stage $drive] count with_driver
        if {!$with_driver && $slew_max > $clock_slew_limit} {
          set with_driver 1
        }
        if {$with_driver} {
          delay_chain $name $input_net $sinks $count $skew_delay_buffer $skew_drive_buffer \
            $skew_leaf_size $skew_leaf_extent
        }
        incr changed
      }
    }
    update_arrivals

    # Measured delays of both kinds of stage, for the second pass
    set steps {}
    set drives {}
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {![string match clkbuf_skew_leaf_* $inst_name]} continue
      set input [iterm_arrival [$inst findITerm A]]
      set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set delay [expr {[mean_arrival $loads] - $input}]
      if {[string match *_drive_* $inst_name]} {
        lappend drives $delay
      } else {
        lappend steps $delay
      }
    }
    if {[llength $steps]} {
      set stage [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
    }
    if {[llength $drives]} {
      set drive [expr {[tcl::mathop::+ {*}$drives] / [llength $drives]}]
    }
    puts [format "clock: pass %d, %d leaves set, delay buffer %.1f ps, driver %.1f ps" $pass $changed $stage $drive]
    foreach port_name $clock_ports_all {
      puts [format "clock: pass %d, %s registers %.1f to %.1f ps, mean %.1f, %d registers" \
        $pass $port_name {*}[clock_spread [$block findBTerm $port_name]]]
    }
    foreach port_name $clock_ports {
      set means {}
      foreach leaf [clock_leaf_nets [[$block findBTerm $port_name] getNet]] {
        lassign $leaf net sinks
        set times [lmap iterm $sinks {iterm_arrival $iterm}]
        lappend means [list [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times] [llength $sinks] \
          [$net getName] [[[lindex $sinks 0] getInst] getName]]
      }
      foreach leaf [lrange [lsort -real -index 0 $means] end-4 end] {
        puts [format "clock: pass %d, late leaf %.1f ps (from %.1f, %d registers) %s %s" $pass {*}$leaf]
      }
    }
  }
  set clock_ports $clock_ports_all
}

# GATE FEEDS
# The tree builder hangs the clock gates on a tree of their own, which leaves the register tree
# at the clock port, so a path between a register and a gate's enable or its flops shares no
# clock path, and both derates count in full (T6: CRPR 0.0 ps on the walker's step gates).
# Where the settings give a reach, each gate is fed instead from the latest trunk of the
# register tree within that reach, through delay buffers beside the gate that keep its
# arrival. The gate tree's buffers left without loads are removed.
proc feeds_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_sink $iterm]} {
      return 1
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
      if {[feeds_registers [[$inst findITerm Y] getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc prune_dead {net} {
  set block [ord::get_db_block]
  while {[llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] > 0} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# The first buffer sits beside the trunk's driver, so that the trunk takes one pin and no long
# wire, and the others beside the gate.
proc gate_feed {name net trunk_x trunk_y clock_pin count} {
  set net [clock_buffer skew_feed_${name}_0 $::skew_delay_buffer $trunk_x $trunk_y $net]
  lassign [$clock_pin getAvgXY] found x y
  for {set step 1} {$step < $count} {incr step} {
    set net [clock_buffer skew_feed_${name}_$step $::skew_delay_buffer $x $y $net]
  }
  $clock_pin connect $net
}

if {[info exists gate_feed_reach] && [info exists skew_delay_buffer]} {
  report_worst_slack -max -digits 1
  set reach [expr {round($gate_feed_reach * [$block getDbUnitsPerMicron])}]
  set index 0
  set feeds {}
  foreach port_name $skew_balance_clocks {
    set port [$block findBTerm $port_name]
    set trunks {}
    foreach net [clock_trunks [$port getNet]] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![feeds_registers $net]} continue
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      lassign [$driver getAvgXY] found x y
      lappend trunks [list $net [rise_arrival [lindex $loads 0]] $x $y]
    }
    set fed 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set clock_pin [$inst findITerm CLK]
      set old_net [$clock_pin getNet]
      if {$old_net eq "NULL" || [clock_root $old_net] ne $port_name} continue
      set arrival [rise_arrival $clock_pin]
      lassign [$clock_pin getAvgXY] found x y
      set chosen ""
      foreach trunk $trunks {
        lassign $trunk net time trunk_x trunk_y
        if {abs($trunk_x - $x) + abs($trunk_y - $y) > $reach || $time + $stage > $arrival} continue
        if {$chosen eq "" || $time > [lindex $chosen 1]} {
          set chosen $trunk
        }
      }
      if {$chosen eq ""} continue
      lassign $chosen net time trunk_x trunk_y
      $clock_pin disconnect
      prune_dead $old_net
      set count [expr {min(12, max(1, int(round(($arrival - $time) / $stage))))}]
      gate_feed $index $net $trunk_x $trunk_y $clock_pin $count
      dict set feeds $index [list $inst $net $trunk_x $trunk_y $count $arrival]
      incr index
      incr fed
    }
    puts "clock: $port_name, $fed clock gates fed from the register tree"
  }
  update_arrivals

  # A feed whose gate comes more than half a stage off its old arrival gets its count again.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set changed 0
    dict for {name feed} $feeds {
      lassign $feed inst net trunk_x trunk_y count arrival
      set clock_pin [$inst findITerm CLK]
      set error [expr {[rise_arrival $clock_pin] - $arrival}]
      if {abs($error) <= $stage / 2.0} continue
      set better [expr {min(12, max(1, $count - int(round($error / $stage))))}]
      if {$better == $count} continue
      remove_chain skew_feed_$name $net [list $clock_pin]
      $clock_pin disconnect
      gate_feed $name $net $trunk_x $trunk_y $clock_pin $better
      dict set feeds $name [list $inst $net $trunk_x $trunk_y $better $arrival]
      incr changed
    }
    puts "clock: pass $pass, $changed gate feeds set again"
    if {$changed == 0} break
    update_arrivals
  }
  foreach port_name $clock_ports {
    puts [format "clock: %s registers %.1f to %.1f ps, mean %.1f, %d registers" \
      $port_name {*}[clock_spread [$block findBTerm $port_name]]]
  }
}

# SLOW LEAVES
# A leaf of an unbalanced clock whose clock pins are slower than the limit gets a driver for
# each group of its registers. The pass-through's sideband registers sat 80 um from their leaf.
if {[info exists skew_drive_buffer]} {
  report_worst_slack -max -digits 1
  set index 0
  foreach port_name $clock_ports {
    if {[info exists skew_balance_clocks] && $port_name in $skew_balance_clocks} continue
    foreach leaf [clock_leaf_nets [[$block findBTerm $port_name] getNet]] {
      lassign $leaf net sinks
      set slew_max 0.0
      foreach iterm $sinks {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
      }
      if {$slew_max <= $clock_slew_limit} continue
      delay_chain slew_leaf_$index $net $sinks 0 "" $skew_drive_buffer \
        $skew_leaf_size $skew_leaf_extent
      incr index
    }
    puts "clock: $port_name, $index slow leaves given drivers"
  }
  if {$index > 0} {
    update_arrivals
    foreach port_name $clock_ports {
      puts [format "clock: %s registers %.1f to %.1f ps, mean %.1f, %d registers" \
        $port_name {*}[clock_spread [$block findBTerm $port_name]]]
    }
  }
}

# Arrivals are read from the timing graph, which a slack report brings up to date.
if {[llength $block_clocks] > 0} {
  report_worst_slack -max -digits 1
  set insertion [view_insertion $block_clock_view $block_clock_pin]
  set port [$block findBTerm $clock_port]

  # ROOT DELAY
  # When a feed from the port itself would clock a block's registers after the top's, the top's
  # tree is delayed by that much (less 10 ps to spare) with buffers at the port.
  set port_trunk [lindex [clock_trunk_list $port] end-2]
  set index 0
  foreach iterm $block_clocks {
    block_feed $index $iterm $port_trunk $block_clock_buffer $block_clock_spacing $block_root_buffer
    incr index
  }
  update_arrivals
  set mean [register_mean $clock_port $bank_master]
  set latest [tcl::mathfunc::max {*}[lmap iterm $block_clocks {rise_arrival $iterm}]]
  set excess [expr {$latest + $insertion - $mean + 10}]
  set index 0
  foreach iterm $block_clocks {
    remove_feed $index $iterm
    incr index
  }
  set count [expr {$excess > 0 ? int(ceil($excess / $block_root_stage)) : 0}]
  puts [format "clock: a feed from the port reaches the block registers %+.1f ps from the top's mean, %d root delay buffers" \
    [expr {$excess - 10}] $count]
  if {$count > 0} {
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [$port getFirstPinLocation] found x y
    for {set step 0} {$step < $count} {incr step} {
      set net [clock_buffer root_delay_$step $block_root_buffer $x $y $net]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  update_arrivals

  # FEEDS
  set mean [register_mean $clock_port $bank_master]
  set target [expr {$mean - $insertion}]
  puts [format "clock: top registers' mean %.1f ps, block insertion %.1f ps, block pins due at %.1f ps" \
    $mean $insertion $target]
  set trunks [clock_trunk_list $port $block_root_stage]
  puts "clock: [expr {[llength $trunks] / 3}] trunk nets to feed the block pins"
  set index 0
  set feeds {}
  foreach iterm $block_clocks {
    lassign [$iterm getAvgXY] found x y
    set trunk [nearest_trunk $trunks $target $block_clock_stage $x $y]
    block_feed $index $iterm $trunk $block_clock_buffer $block_clock_spacing $block_root_buffer
    lappend feeds $iterm $trunk
    incr index
  }
  update_arrivals

  set index 0
  foreach {iterm trunk} $feeds {
    set stage [expr {[rise_arrival $iterm] - [lindex $trunk 1]}]
    lassign [$iterm getAvgXY] found x y
    set better [nearest_trunk $trunks $target $stage $x $y]
    if {$better ne $trunk} {
      remove_feed $index $iterm
      block_feed $index $iterm $better $block_clock_buffer $block_clock_spacing $block_root_buffer
    }
    incr index
  }
  update_arrivals

  # The trunks' arrivals come in steps, and a feed laid from a farther trunk differs from the
  # first guess of its delay. A pin that is still early by more than half a delay buffer gets
  # that many buffers beside it.
  for {set pass 1} {$pass <= 2} {incr pass} {
    set index 0
    set added 0
    foreach iterm $block_clocks {
      set early [expr {$mean - $insertion - [rise_arrival $iterm]}]
      set count [expr {int(round($early / $block_root_stage))}]
      if {$count > 0} {
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        $iterm disconnect
        for {set step 0} {$step < $count} {incr step} {
          set net [clock_buffer block_${index}_trim_${pass}_$step $block_root_buffer $x $y $net]
        }
        $iterm connect $net
        incr added $count
      }
      incr index
    }
    puts "clock: pass $pass, $added delay buffers at the block pins"
    if {$added == 0} break
    update_arrivals
  }
  foreach iterm $block_clocks {
    set time [rise_arrival $iterm]
    puts [format "clock: %s at %.1f ps, its registers %+.1f ps from the top's mean" \
      [[$iterm getInst] getName] $time [expr {$time + $insertion - $mean}]]
  }
  read_sdc $sdc_func
  estimate_parasitics -placement
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SCAN ORDER BY TREE
# Placement orders the chains by place alone, so in the final bank a shift ran from each waiter
# slot's flow hash to the same bit of the next slot, between two gated trees, and hold repair
# put 7,794 buffers into the slots' corner (F8). Where the settings ask for it, the chains are
# stitched again along the tree before hold repair, and buffers left driving nothing go.
if {[info exists scan_order_by_tree] && $scan_order_by_tree} {
  if {![info exists scan_chains]} {
    set scan_chains [lmap head $scan_in_ports tail $scan_out_ports {list $clock_port $head $tail}]
  }
  set cells [llength [$block getInsts]]
  set names [lmap net [scan_restitch $scan_chains $scan_band $clock_gate_masters $build_dir/reports/scan_chains.txt] {$net getName}]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      prune_dead $net
    }
  }
  puts "scan: [expr {$cells - [llength [$block getInsts]]}] buffers removed after the restitch"
  estimate_parasitics -placement
}

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
estimate_parasitics -placement
set hold_options [expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
# Where the settings name blocks whose views misstate hold, paths from them are left out.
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
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 5

# DETAILED PLACEMENT
if {[info exists tag_master]} {
  fence_macro_buffers $tag_master
}
detailed_placement {*}$legalize_options

# Where the settings set improve_after_hold, detailed improvement follows, with the tree's cells
# held where they are. The final bank's hold buffers found no room beside their loads, and
# legalization moved port cells up to 88 um and nearly doubled the wirelength. Fenced cells are
# held too, because the improver took members of the channel fence out of it.
if {[info exists improve_after_hold] && $improve_after_hold} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set kept [expr {[string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kept 1
      }
    }
    if {$kept} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  improve_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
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
set slow_pins 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $clock_slew_limit} {
    incr slow_pins
  }
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
}
puts $handle [format "clock pin slew at most %.1f ps (%s), limit %s, %d pins over it" $slew_max $slew_pin \
  $clock_slew_limit $slow_pins]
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
