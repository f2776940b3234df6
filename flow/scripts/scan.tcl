# SWAP
# Replace each plain flop by the scan flop of the same drive, keeping its name and its D, CLK
# and QN nets. The scan enable goes to every new flop; SI stays open until the stitch.
proc scan_swap {flop_map enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $flop_map $old_master]} continue
    set new_master [[ord::get_db] findMaster [dict get $flop_map $old_master]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops"
  return $swapped
}

# STITCH
# Each chain is {clock head tail}. Head and tail name a port or an instance pin; a chain with
# no clock joins its head to its tail directly (a partition's chain between two top ports).
# The scan flops of each clock are ordered along a serpentine of horizontal bands and cut
# into equal runs, one for each chain of that clock. SDFH has only QN, so every stage inverts
# the shifted data.
proc scan_stitch {scan_masters chains band report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]

  set clocks {}
  foreach chain $chains {
    set clock [lindex $chain 0]
    if {$clock ne "" && $clock ni $clocks} {
      lappend clocks $clock
    }
  }

  set handle [open $report w]
  foreach clock $clocks {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] getName] ni $scan_masters} continue
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set row [expr {(([$box yMin] + [$box yMax]) / 2) / $band_dbu}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
    set flops [lsort -integer -index 0 $flops]

    set own [lsearch -all -inline -index 0 -exact $chains $clock]
    set count [llength $own]
    set total [llength $flops]
    if {$total < $count} {
      error "scan: $total flops on $clock for $count chains"
    }
    set start 0
    set position 0
    foreach chain $own {
      set index [lsearch -exact $chains $chain]
      set length [expr {$total / $count + ($position < $total % $count)}]
      incr position
      set members [lrange $flops $start [expr {$start + $length - 1}]]
      incr start $length
      set net [scan_head_net [lindex $chain 1]]
      if {[string first / [lindex $chain 1]] < 0} {
        set bterm [sta::sta_to_db_port [get_ports [lindex $chain 1]]]
        set net [scan_port_buffer $bterm $net [odb::dbNet_create $block "scan_head_$index"]]
      }
      foreach flop $members {
        set inst [lindex $flop 3]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
          $qn connect $net
        }
        puts $handle "$index [$inst getName]"
      }
      scan_drive_tail [lindex $chain 2] $net
      puts "scan: chain $index on $clock has $length flops"
    }
  }

  foreach chain [lsearch -all -inline -index 0 -exact $chains ""] {
    scan_drive_tail [lindex $chain 2] [scan_head_net [lindex $chain 1]]
    puts "scan: [lindex $chain 1] joins [lindex $chain 2]"
  }
  close $handle
}

# Centre of a group of instances
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The clock gate above a clock net, or root for a net that the port's tree drives
proc clock_gate_above {net gate_masters} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $gate_masters} {
      return [$inst getName]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
}

# Walk back from a chain's tail through buffers that feed nothing else, to the pin that sits on
# the last flop's output net.
proc scan_tail_load {name} {
  if {[string first / $name] >= 0} {
    set load [sta::sta_to_db_pin [get_pins $name]]
  } else {
    set load [sta::sta_to_db_port [get_ports $name]]
  }
  while {1} {
    set net [$load getNet]
    set driver [$net getFirstOutput]
    set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
    if {$driver eq "NULL" || $others > 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $load
    }
    set load [[$driver getInst] findITerm A]
  }
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Centre of a net's driver, or of its port
proc net_driver_xy {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [list [$driver getInst]]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RESTITCH
# Once a clock's tree is built, its chains can be stitched again by tree, so that each shift runs
# between two flops below one clock gate wherever it can. The chains keep their heads and tails.
# Returns the nets that lost a scan load, whose buffers may now drive nothing.
proc scan_restitch {chains band gate_masters report} {
  set block [ord::get_db_block]
  set touched {}
  set lines {}
  foreach clock [lsort -unique [lmap chain $chains {lindex $chain 0}]] {
    if {$clock eq ""} continue
    set own [lmap chain [lsearch -all -inline -index 0 -exact $chains $clock] {lsearch -exact $chains $chain}]

    # Heads and tails before anything moves
    set heads [dict create]
    set tails [dict create]
    foreach index $own {
      lassign [lindex $chains $index] - head tail
      if {[string first / $head] < 0} {
        dict set heads $index [$block findNet "scan_head_$index"]
      } else {
        dict set heads $index [scan_head_net $head]
      }
      dict set tails $index [scan_tail_load $tail]
    }
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }

    # Flops by clock gate, with their leaf nets and centres, sorted by name so that ties
    # resolve alike in every run
    set groups [dict create]
    set gate_of [dict create]
    foreach inst [lsort -command compare_names $flops] {
      set leaf [[$inst findITerm CLK] getNet]
      set leaf_name [$leaf getName]
      if {![dict exists $gate_of $leaf_name]} {
        dict set gate_of $leaf_name [clock_gate_above $leaf $gate_masters]
      }
      lassign [centre [list $inst]] x y
      dict lappend groups [dict get $gate_of $leaf_name] [list $inst $x $y $leaf_name]
    }

    # The walk starts at the first chain's head. The nearest flop of any gate opens that gate,
    # and every flop below it follows, each the nearest to the last, with a hop to another leaf
    # counted one band longer.
    lassign [net_driver_xy [dict get $heads [lindex $own 0]]] x y
    set leaf_name ""
    set penalty [expr {int($band * [$block getDbUnitsPerMicron])}]
    set order {}
    while {[dict size $groups] > 0} {
      set best ""
      dict for {gate items} $groups {
        foreach item $items {
          set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set next $gate
          }
        }
      }
      set items [dict get $groups $next]
      dict unset groups $next
      while {[llength $items] > 0} {
        set best ""
        set index 0
        foreach item $items {
          lassign $item - item_x item_y item_leaf
          set distance [expr {abs($item_x - $x) + abs($item_y - $y) + ($item_leaf eq $leaf_name ? 0 : $penalty)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set pick $index
          }
          incr index
        }
        lassign [lindex $items $pick] inst x y leaf_name
        lappend order $inst
        set items [lreplace $items $pick $pick]
      }
    }
    puts "scan: [llength $flops] flops on $clock restitched over [dict size $gate_of] leaves below [llength [lsort -unique [dict values $gate_of]]] gates"

    foreach inst $order {
      set si [$inst findITerm SI]
      lappend touched [$si getNet]
      $si disconnect
    }
    set start 0
    set position 0
    set total [llength $order]
    set count [llength $own]
    foreach index $own {
      set length [expr {$total / $count + ($position < $total % $count)}]
      incr position
      set net [dict get $heads $index]
      foreach inst [lrange $order $start [expr {$start + $length - 1}]] {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        lappend lines "$index [$inst getName]"
      }
      incr start $length
      set tail [dict get $tails $index]
      lappend touched [$tail getNet]
      $tail disconnect
      $tail connect $net
    }
  }

  set handle [open $report w]
  puts $handle [join $lines \n]
  close $handle
  return [lsort -unique $touched]
}

# A buffer beside a port between two nets, so that the chain meets no port directly: scan
# ports that the logic does not read get no buffer from buffer_ports, and a tail port whose tie
# had no buffer would otherwise sit on the last flop's output net.
proc scan_port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_buffer] \
    "scan_port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"]
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

# The net that a chain starts from: an input port's, or that of an instance's output pin.
proc scan_head_net {name} {
  if {[string first / $name] < 0} {
    set object [sta::sta_to_db_port [get_ports $name]]
  } else {
    set object [sta::sta_to_db_pin [get_pins $name]]
  }
  set net [$object getNet]
  if {$net eq "NULL"} {
    error "scan: $name drives no net"
  }
  return $net
}

# Hand the end of a chain (an output port or an instance's input pin) to the chain's last
# net. A port keeps its buffers: the walk goes back from the port through them to the tie
# cell, and only the pin that the tie drove moves to the chain, because the resizer keeps
# records of the port buffers. A tie cell left without loads goes.
proc scan_drive_tail {name net} {
  if {[string first / $name] >= 0} {
    set load [sta::sta_to_db_pin [get_pins $name]]
  } else {
    set bterm [sta::sta_to_db_port [get_ports $name]]
    set load "NULL"
    set current [$bterm getNet]
    while {$current ne "NULL"} {
      set driver "NULL"
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set input "NULL"
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input $iterm
        }
      }
      if {$input eq "NULL"} break
      if {![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: $name is driven by logic, not by a tie cell"
      }
      set load $input
      set current [$input getNet]
    }
    if {$load eq "NULL"} {
      # A tie net that keeps other loads keeps the port's name too, and the netlist would then
      # drive the port from the tie and from the chain at once.
      set tie_net [$bterm getNet]
      if {$tie_net ne "NULL" && [$tie_net getName] eq $name} {
        $tie_net rename "scan_tie_[$tie_net getId]"
      }
      set output [odb::dbNet_create [ord::get_db_block] $name]
      $bterm connect $output
      scan_port_buffer $bterm $net $output
      return
    }
  }

  set old_net [$load getNet]
  if {$old_net ne "NULL"} {
    $load disconnect
  }
  $load connect $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    set inputs [lsearch -all [lmap iterm [$tie getITerms] {$iterm isInputSignal}] 1]
    if {[llength $inputs] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}

# FANOUT TREES
# The scan enable reaches every scan flop and clock gate, and a level's reset register most
# of its flops. Such a net gets a tree of its own: the sinks are split by location (at the
# median of the longer side, then of each half) into up to eight parts, but no more than it
# takes to fit a part on one leaf buffer, until a part is small enough for one leaf, and each
# split gets a trunk buffer at the centre of its parts. Eight parts keep the tree four stages
# deep at 5,000 sinks. The sinks first leave the buffers and inverters that synthesis and
# placement had put on the net, which are then removed as dead logic. Sinks behind an odd
# number of inverters get a tree of their own behind one inverter.
proc scan_enable_tree {enable_port leaf_master leaf_size trunk_master} {
  set root [[sta::sta_to_db_port [get_ports $enable_port]] getNet]
  set loads [$root getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  fanout_tree $root $leaf_master $leaf_size $trunk_master scan_enable
}

# The tree of a register's output, for a register found by name.
proc register_tree {register leaf_master leaf_size trunk_master} {
  set inst [[ord::get_db_block] findInst $register]
  if {$inst eq "NULL"} {
    error "fanout: no register $register"
  }
  set root "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set root [$iterm getNet]
    }
  }
  if {$root eq "NULL"} {
    error "fanout: $register drives nothing"
  }
  fanout_tree $root $leaf_master $leaf_size $trunk_master [regsub -all {[^A-Za-z0-9]+} $register _]
}

proc fanout_tree {root leaf_master leaf_size trunk_master prefix} {
  set block [ord::get_db_block]
  set pending [list $root 0]
  set sinks(0) {}
  set sinks(1) {}
  set stale {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set repeater [expr {[string match BUF* $master] ? 0 : [string match INV* $master] ? 1 : -1}]
      if {$repeater >= 0} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output [expr {$parity ^ $repeater}]
        }
        if {$net eq $root} {
          lappend stale $iterm
        }
      } else {
        lappend sinks($parity) $iterm
      }
    }
  }
  foreach iterm $stale {
    $iterm disconnect
  }

  set ::fanout_prefix $prefix
  set ::fanout_count 0
  # The inverter drives only the top of its tree.
  set inverter INVx4_ASAP7_75t_L
  foreach parity {0 1} {
    if {[llength $sinks($parity)] == 0} continue
    foreach iterm $sinks($parity) {
      $iterm disconnect
    }
    set points [lmap iterm $sinks($parity) {
      lassign [$iterm getAvgXY] - x y
      list $x $y [$iterm getInst] [[$iterm getMTerm] getName]
    }]
    set ::fanout_root $root
    if {$parity} {
      set ::fanout_root [fanout_inverter $root $inverter $points]
    }

    # Pins of hardened blocks are due earlier than a flop's, so each hangs on the root
    # through a buffer of its own.
    set cells {}
    foreach point $points {
      set iterm [[lindex $point 2] findITerm [lindex $point 3]]
      if {[[[lindex $point 2] getMaster] isBlock]} {
        $iterm connect $::fanout_root
        fanout_buffer [list $point] $leaf_master
      } else {
        $iterm connect $::fanout_root
        lappend cells $point
      }
    }
    if {[llength $cells] > 0} {
      fanout_split $cells $leaf_master $leaf_size $trunk_master
    }
    puts "fanout: $prefix tree, [llength $points] sinks[expr {$parity ? " behind an inverter" : ""}]"
  }
  puts "fanout: $prefix has $::fanout_count buffers and inverters"
}

# The inverter of a tree whose sinks take the root's complement, at the sinks' centre.
proc fanout_inverter {root master points} {
  set block [ord::get_db_block]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set name "${::fanout_prefix}_$::fanout_count"
  incr ::fanout_count
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $net
  $inverter setLocation [expr {round($x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  return $net
}

# One part of the tree: a leaf buffer for a small part, else up to eight parts and a trunk
# buffer. Returns {x y instance pin} of the buffer that drives the part.
proc fanout_split {points leaf_master leaf_size trunk_master} {
  if {[llength $points] <= $leaf_size} {
    return [fanout_buffer $points $leaf_master]
  }
  set cuts 1
  while {$cuts < 3 && [llength $points] > $leaf_size << $cuts} {
    incr cuts
  }
  set parts [list $points]
  for {set cut 0} {$cut < $cuts} {incr cut} {
    set halves {}
    foreach part $parts {
      set xs [lmap point $part {lindex $point 0}]
      set ys [lmap point $part {lindex $point 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $part]
      set middle [expr {[llength $sorted] / 2}]
      lappend halves [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
    }
    set parts $halves
  }
  set drivers {}
  foreach part $parts {
    if {[llength $part] > 0} {
      lappend drivers [fanout_split $part $leaf_master $leaf_size $trunk_master]
    }
  }
  return [fanout_buffer $drivers $trunk_master]
}

# A buffer at the centre of its loads, which all hang on the tree's root net. It is made in
# the database directly: the resizer's insert_buffer estimates the root net again at every
# call, which took over 20 minutes on the top's 11,000 sinks.
proc fanout_buffer {points master} {
  set block [ord::get_db_block]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set name "${::fanout_prefix}_$::fanout_count"
  incr ::fanout_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  foreach point $points {
    set iterm [[lindex $point 2] findITerm [lindex $point 3]]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $::fanout_root
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return [list $x $y $buffer A]
}
