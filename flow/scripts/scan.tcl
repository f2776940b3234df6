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
      $bterm connect $net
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

# ENABLE TREE
# The scan enable reaches every scan flop and clock gate. It gets a tree of its own: the
# sinks are split in four by location (at the median of the longer side, then of each half)
# until a part is small enough for one leaf buffer, and each split gets a trunk buffer at the
# centre of its parts. The sinks first leave the buffers that placement had put on the net,
# which are then removed as dead logic.
proc scan_enable_tree {enable_port leaf_master leaf_size trunk_master} {
  set root [[sta::sta_to_db_port [get_ports $enable_port]] getNet]
  set loads [$root getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  set pending [list $root]
  set sinks {}
  set stale {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
        if {$net eq $root} {
          lappend stale $iterm
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach iterm $stale {
    $iterm disconnect
  }

  set points [lmap iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    list $x $y [$iterm getInst] [[$iterm getMTerm] getName]
  }]
  set ::scan_enable_count 0
  scan_enable_split $points $leaf_master $leaf_size $trunk_master
  puts "scan: enable tree has $::scan_enable_count buffers for [llength $sinks] sinks"
}

# One part of the tree: a leaf buffer for a small part, else four parts and a trunk buffer.
# Returns {x y instance pin} of the buffer that drives the part.
proc scan_enable_split {points leaf_master leaf_size trunk_master} {
  if {[llength $points] <= $leaf_size} {
    return [scan_enable_buffer $points $leaf_master]
  }
  set parts [list $points]
  foreach cut {1 2} {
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
      lappend drivers [scan_enable_split $part $leaf_master $leaf_size $trunk_master]
    }
  }
  return [scan_enable_buffer $drivers $trunk_master]
}

# A buffer at the centre of its loads, which all hang on the enable's root net. The tool may
# add to the name it is given, so the buffer is found as the new driver of its loads.
proc scan_enable_buffer {points master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set pins [lmap point $points {
    get_pins [string cat [[lindex $point 2] getName] / [lindex $point 3]]
  }]
  set name "scan_enable_$::scan_enable_count"
  incr ::scan_enable_count
  insert_buffer -buffer_cell $master -load_pins $pins -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  set load [[lindex $points 0 2] findITerm [lindex $points 0 3]]
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $x $y [$iterm getInst] A]
    }
  }
  error "scan: no buffer drives [[$load getInst] getName]"
}
