set failed 0
set passed 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failed
}

proc pass {message} {
  puts "ok   $message"
  incr ::passed
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc finish {} {
  puts "$::level: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# INPUTS
# CHECK_LEVEL names the level and CHECK_DB its placed database (.odb, or .def with the
# settings' LEFs). CHECK_OVERLAY, if given, is sourced after the level's settings.
foreach name {CHECK_LEVEL CHECK_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
if {$level ni {rc_top rc_bank}} {
  puts "FAIL unknown level $level"
  exit 1
}
foreach name {NETLIST BANK_LEF BANK_LIB_SS BANK_LIB_TT BANK_LIB_FF} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/settings/$level.tcl
if {[info exists ::env(CHECK_OVERLAY)] && $::env(CHECK_OVERLAY) ne ""} {
  puts "settings overlay: $::env(CHECK_OVERLAY)"
  source $::env(CHECK_OVERLAY)
}

# The specification's layers, from the level's locked limits.
set limits_file signoff/$level.limits.toml
if {![file exists $limits_file]} {
  puts "FAIL $limits_file is missing"
  exit 1
}
set handle [open $limits_file]
set limits_text [read $handle]
close $handle
foreach key {top_layer top_supply_layer} {
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(M\\d+)\"" $limits_text -> limit($key)]} {
    puts "FAIL $limits_file has no \[routing\] $key"
    exit 1
  }
}

if {![file exists $database]} {
  puts "FAIL $database is missing"
  exit 1
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL $database holds no design"
  exit 1
}
puts "check_floorplan $level: $database"

set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] || [$master isEndCap]} {
    lappend cells $inst
  }
}

proc macros_of {master_name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# The edge on which a macro's pins lie, from its orientation: the kit's SRAMs and the bank have
# their signal pins on the west edge (SRAMs) or the east edge (bank) in R0.
proc pin_edge {inst} {
  set pins_east [expr {[[$inst getMaster] getName] eq "rc_bank"}]
  if {[$inst getOrient] in {MY R180}} {
    set pins_east [expr {!$pins_east}]
  }
  return [expr {$pins_east ? "east" : "west"}]
}

# A database is legalized when every standard cell sits on a row site.
set rows [$block getRows]
set row_ys {}
foreach row $rows {
  dict set row_ys [[$row getBBox] yMin] 1
}
set off_row 0
foreach inst $cells {
  if {![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    incr off_row
  }
}
set legalized [expr {[llength $cells] > 0 && $off_row == 0}]
puts "standard cells: [llength $cells], [expr {$legalized ? "legalized" : "not legalized ($off_row off the rows)"}]"

# MACROS
# Every macro lies inside the die, overlaps no other, and is fixed.
foreach inst $macros {
  set box [box_of $inst]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  expect {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1} "macro $name lies inside the die"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is fixed ([$inst getPlacementStatus])"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [lindex $macros $i]
    set b [lindex $macros $j]
    if {[overlaps [box_of $a] [box_of $b]]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# KEEP-OUTS
# No row, and no legalized cell, within a macro's keep-out. The keep-out is the settings' halo,
# which the top also stores on each instance.
proc keepout_box {inst halo} {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign $halo west south east north
  return [list [expr {$x0 - $west}] [expr {$y0 - $south}] [expr {$x1 + $east}] [expr {$y1 + $north}]]
}

proc check_keepout {inst row_halo cell_halo} {
  set name [$inst getName]
  set zone [keepout_box $inst $row_halo]
  set bad_rows 0
  foreach row $::rows {
    set box [$row getBBox]
    if {[overlaps $zone [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]} {
      incr bad_rows
    }
  }
  expect {$bad_rows == 0} "macro $name: no row within [join [lmap value $row_halo {format %.2f $value}] /] um ($bad_rows found)"
  if {$::legalized} {
    set zone [keepout_box $inst $cell_halo]
    set bad_cells {}
    foreach cell $::cells {
      if {[overlaps $zone [box_of $cell]]} {
        lappend bad_cells [$cell getName]
      }
    }
    expect {[llength $bad_cells] == 0} "macro $name: no cell within [join [lmap value $cell_halo {format %.2f $value}] /] um ([llength $bad_cells] found[expr {[llength $bad_cells] ? ", first [lindex $bad_cells 0]" : ""}])"
  }
}

# UTILIZATION
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

# PINS
# Each port lies on the edge its interface is assigned to, on an allowed layer.
proc pin_side {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      set layer [[$box getTechLayer] getName]
      set side ""
      if {abs($x0 - $::die_x0) < 1e-3} {
        set side west
      } elseif {abs($x1 - $::die_x1) < 1e-3} {
        set side east
      } elseif {abs($y0 - $::die_y0) < 1e-3} {
        set side south
      } elseif {abs($y1 - $::die_y1) < 1e-3} {
        set side north
      }
      lappend found [list $side $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  return $found
}

proc check_pins {sides layers top_layer} {
  set wrong {}
  set off_layer {}
  set placed 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set shapes [pin_side $bterm]
    if {![llength $shapes]} {
      fail "pin $name is not placed"
      continue
    }
    incr placed
    foreach shape $shapes {
      lassign $shape side layer
      if {$want ne "" && $side ne $want} {
        lappend wrong "$name on the [expr {$side eq "" ? "inside" : "$side edge"}], expected $want"
      }
      set allowed $top_layer
      foreach {pattern layer_name} $layers {
        if {[string match $pattern $name]} {
          set allowed $layer_name
          break
        }
      }
      if {[string match {*-exact} $allowed] ? $layer ne [string range $allowed 0 end-6] : [layer_number $layer] > [layer_number $allowed]} {
        lappend off_layer "$name on $layer"
      }
    }
  }
  expect {$placed > 0} "pins: $placed signal pins placed"
  foreach line [lrange $wrong 0 19] {
    fail "pin $line"
  }
  expect {[llength $wrong] == 0} "pins: every port on its interface's edge ([llength $wrong] misplaced)"
  foreach line [lrange $off_layer 0 19] {
    fail "pin $line, above or off its layer"
  }
  expect {[llength $off_layer] == 0} "pins: every port on an allowed layer ([llength $off_layer] off)"
}

# SCAN CHAINS
# A chain is traced from its scan_in port through buffers and inverters to the SI pin of a scan
# flop, from the flop's output to the next SI, through a bank from scan_in[i] to scan_out[i],
# and ends at the scan_out port of the same index.
proc repeater_output {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential] &&
      ![[$inst getMaster] isBlock]} {
    return [lindex $outputs 0]
  }
  return ""
}

# The scan elements that a net reaches: SI pins, bank scan_in pins and scan_out ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match {scan_in*} $pin]} {
        lappend found [list bank $inst $pin]
      } elseif {$pin eq "SI" && [[$inst getMaster] isSequential]} {
        lappend found [list flop $inst]
      } else {
        set output [repeater_output $inst]
        if {$output ne ""} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[[$driver getMTerm] getName] eq "GCLK" && $gate_clock ne "NULL"} {
      set iterm $gate_clock
    } elseif {[repeater_output $inst] ne ""} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} {
          set iterm $candidate
        }
      }
    } else {
      return "[[$inst getMaster] getName] [$inst getName]"
    }
  }
  return "too deep"
}

proc trace_chain {index} {
  set block $::block
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL"} {
    return [list error "no port scan_in\[$index\]"]
  }
  set net [$start getNet]
  set flops 0
  set domains {}
  set banks {}
  set visited {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      return [list error "breaks after $flops flops: [expr {$net eq "NULL" ? "open" : [$net getName]}] reaches no scan element"]
    }
    if {[llength $loads] > 1} {
      return [list error "forks after $flops flops into [llength $loads] scan elements"]
    }
    lassign [lindex $loads 0] kind object pin
    switch $kind {
      port {
        if {$object ne "scan_out\[$index\]"} {
          return [list error "ends at $object"]
        }
        return [list ok $flops $domains $banks]
      }
      bank {
        set bank_clock [clock_source [$object findITerm core_clk]]
        dict set domains $bank_clock 1
        lappend banks "[$object getName]/$pin"
        set out_pin [string map {scan_in scan_out} $pin]
        set out [$object findITerm $out_pin]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          return [list error "[$object getName]/$out_pin is open"]
        }
        set net [$out getNet]
      }
      flop {
        set name [$object getName]
        if {[dict exists $visited $name]} {
          return [list error "loops at $name"]
        }
        dict set visited $name 1
        dict set ::in_chain $name $index
        incr flops
        dict set domains [clock_source [$object findITerm CLK]] 1
        set net [flop_output $object]
      }
    }
  }
}

proc check_chains {count per_chain} {
  set ::in_chain {}
  for {set index 0} {$index < $count} {incr index} {
    set result [trace_chain $index]
    if {[lindex $result 0] eq "error"} {
      fail "scan chain $index [lindex $result 1]"
      continue
    }
    lassign $result status flops domains banks
    set domains [dict keys $domains]
    lassign [dict get $per_chain $index] want_clock want_banks
    expect {$domains eq [list $want_clock]} "scan chain $index: $flops flops, all on $want_clock (found [join $domains {, }])"
    expect {[llength $banks] == $want_banks} "scan chain $index: $want_banks bank segment(s) (found [llength $banks][expr {[llength $banks] ? ": [join $banks {, }]" : ""}])"
  }
  set unchained {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} continue
    if {![dict exists $::in_chain [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
  expect {[llength $unchained] == 0} "scan: every scan flop is in a chain ([llength $unchained] outside[expr {[llength $unchained] ? ", first [lindex $unchained 0]" : ""}])"
}

# The settings' chains that start at a scan_in port, counted by clock.
proc check_chain_settings {want} {
  if {![info exists ::scan_chains]} {
    fail "settings: no scan_chains"
    return
  }
  set found {}
  foreach chain $::scan_chains {
    lassign $chain clock head
    if {[string match {scan_in*} $head]} {
      dict incr found $clock
    }
  }
  expect {[lsort -stride 2 $found] eq [lsort -stride 2 $want]} "settings: scan chains by clock $want (found $found)"
}

# ROUTING LAYERS
# Supply wires are read from the database, signal wires from a DEF written for the purpose,
# since their layers are only encoded in the database. Global route guides count as well.
proc check_layers {top_signal top_supply} {
  set signal_above {}
  set supply_above {}
  set routed 0
  foreach net [$::block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [layer_number [expr {$special ? $top_supply : $top_signal}]]
    set highest 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          set highest [expr {max($highest, [layer_number [$layer getName]])}]
        }
      }
    }
    foreach guide [$net getGuides] {
      set highest [expr {max($highest, [layer_number [[$guide getLayer] getName]])}]
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    if {$highest > $limit} {
      lappend [expr {$special ? "supply_above" : "signal_above"}] "[$net getName] M$highest"
    }
  }
  if {$routed} {
    set def_file [file join [file dirname $::database] check_floorplan_routes.def]
    write_def $def_file
    set handle [open $def_file]
    set in_nets 0
    set net ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
      } elseif {$in_nets} {
        regexp {^\s*-\s+(\S+)} $line -> net
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)} $line] {
          if {$layer > [layer_number $top_signal]} {
            lappend signal_above "$net M$layer"
          }
        }
      }
    }
    close $handle
    file delete $def_file
  }
  puts "wires: $routed routed signal nets"
  expect {[llength $signal_above] == 0} "wires: no signal net above $top_signal ([llength $signal_above] found[expr {[llength $signal_above] ? ", first [lindex $signal_above 0]" : ""}])"
  expect {[llength $supply_above] == 0} "wires: no supply net above $top_supply ([llength $supply_above] found[expr {[llength $supply_above] ? ", first [lindex $supply_above 0]" : ""}])"
}

proc check_layer_setting {name value limit} {
  set highest [lindex [split $value -] end]
  expect {[layer_number $highest] <= [layer_number $limit]} \
    "settings: $name $value stays at or below the specification's $limit"
}

# LEVELS
if {$level eq "rc_top"} {
  # Outline
  set ratio [expr {$die_width / $die_height}]
  expect {$ratio >= 1.2 && $ratio <= 1.4} [format "die %.1f x %.1f um is about 1.3:1 and wider than tall (%.2f)" $die_width $die_height $ratio]

  # Banks
  set banks [macros_of $bank_master]
  expect {[llength $banks] == 4} "four $bank_master instances ([llength $banks] found)"
  set centre_x [expr {($die_x0 + $die_x1) / 2}]
  set centre_y [expr {($die_y0 + $die_y1) / 2}]
  set quadrants {u_bank0 {west north R0} u_bank1 {east north MY} u_bank2 {west south R0} u_bank3 {east south MY}}
  dict for {name want} $quadrants {
    lassign $want want_side want_row want_orient
    if {[dict exists $bank_places $name]} {
      expect {[dict get $bank_places $name] eq $want} "settings: $name is placed [join $want { }]"
    } else {
      fail "settings: bank_places has no $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "bank $name is missing"
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    set side [expr {($x0 + $x1) / 2 < $centre_x ? "west" : "east"}]
    set row [expr {($y0 + $y1) / 2 < $centre_y ? "south" : "north"}]
    expect {$side eq $want_side && $row eq $want_row} "bank $name stands $want_row-$want_side ($row-$side)"
    expect {[$inst getOrient] eq $want_orient} "bank $name is $want_orient ([$inst getOrient])"
    expect {[pin_edge $inst] eq [expr {$want_side eq "west" ? "east" : "west"}]} "bank $name faces its pins to the spine"
  }
  foreach {north south} {u_bank0 u_bank2 u_bank1 u_bank3} {
    set upper [$block findInst $north]
    set lower [$block findInst $south]
    if {$upper eq "NULL" || $lower eq "NULL"} continue
    set channel [expr {[lindex [box_of $upper] 1] - [lindex [box_of $lower] 3]}]
    expect {$channel > 0 && $channel <= 12.0} [format "channel between %s and %s is %.2f um, at most 12" $north $south $channel]
  }
  expect {$bank_channel_max <= 12.0} "settings: bank_channel_max $bank_channel_max is at most 12 um"

  # Spine
  set spine_x0 0
  set spine_x1 $die_x1
  foreach inst $banks {
    lassign [box_of $inst] x0 y0 x1 y1
    if {($x0 + $x1) / 2 < $centre_x} {
      set spine_x0 [expr {max($spine_x0, $x1)}]
    } else {
      set spine_x1 [expr {min($spine_x1, $x0)}]
    }
  }
  puts [format "spine: x %.3f to %.3f, %.3f um" $spine_x0 $spine_x1 [expr {$spine_x1 - $spine_x0}]]
  set tries [lsort -real -index 0 [lmap inst [macros_of $trie_master] {list [lindex [box_of $inst] 0] $inst}]]
  expect {[llength $tries] == 4} "four $trie_master in the spine ([llength $tries] found)"
  set orients [lmap entry $tries {[lindex $entry 1] getOrient}]
  expect {$orients eq {MY R0 MY R0}} "trie macros west to east are MY R0 MY R0 ($orients)"
  expect {$trie_orients eq {MY R0 MY R0}} "settings: trie_orients $trie_orients"
  foreach {west east} [lmap entry $tries {lindex $entry 1}] {
    if {$east eq ""} break
    set gap [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    expect {[pin_edge $west] eq "east" && [pin_edge $east] eq "west" && $gap > 0} \
      [format "trie pair %s, %s faces its pin edges across %.2f um" [$west getName] [$east getName] $gap]
  }
  foreach inst [concat [lmap entry $tries {lindex $entry 1}] [macros_of $root_master]] {
    lassign [box_of $inst] x0 y0 x1 y1
    expect {$x0 >= $spine_x0 && $x1 <= $spine_x1} "macro [$inst getName] stands in the spine"
  }
  expect {[llength [macros_of $root_master]] == 1} "one $root_master root table"

  # Keep-outs
  foreach inst $macros {
    lassign $macro_halo want_x want_y
    set stored {0 0 0 0}
    set halo_box [$inst getHalo]
    if {$halo_box ne "NULL"} {
      set stored [lmap value [list [$halo_box xMin] [$halo_box yMin] [$halo_box xMax] [$halo_box yMax]] {um $value}]
    }
    expect {[lindex $stored 0] >= $want_x - 1e-3 && [lindex $stored 2] >= $want_x - 1e-3 &&
      [lindex $stored 1] >= $want_y - 1e-3 && [lindex $stored 3] >= $want_y - 1e-3} \
      "macro [$inst getName] carries a halo of at least $want_x x $want_y um"
    set halo [list $want_x $want_y $want_x $want_y]
    check_keepout $inst $halo $halo
  }

  # Utilization of the top's rows
  set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
  expect {$utilization <= $place_density} [format "utilization of the top's rows %.1f%% within the placement density %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $place_density}]]

  # Pins
  set sides {lu0_* south lu1_* south core_clk south core_rst_n south cfg_* north scan_* north
    pbw_in_* west pb_clk west pb_rst_n west pbw_out_* east}
  set layers {pbw_* M6-exact}
  check_pins $sides $layers $limit(top_layer)
  dict for {group spec} $pin_groups {
    set edge [lindex $spec 0]
    foreach item [lindex $spec 4] {
      if {$item eq "-"} continue
      set base [regsub {\[\d+:\d+\]$} $item {}]
      foreach {want_pattern want_side} $sides {
        if {[string match $want_pattern $base]} {
          expect {$edge eq $want_side} "settings: pin group $group ($item) on the $want_side edge"
          break
        }
      }
    }
  }

  # Pass-through stages
  foreach stage {stage1 stage2} side {west east} {
    set group [$block findGroup passthru_$stage]
    if {$group eq "NULL"} {
      fail "pass-through $stage has no placement group"
      continue
    }
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set zone [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set flops 0
    set outside {}
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential]} {
        incr flops
      }
      # Before legalization a cell counts as inside when its centre is.
      lassign [box_of $inst] x0 y0 x1 y1
      if {!$legalized} {
        set x0 [set x1 [expr {($x0 + $x1) / 2}]]
        set y0 [set y1 [expr {($y0 + $y1) / 2}]]
      }
      lassign $zone zx0 zy0 zx1 zy1
      if {$x0 < $zx0 - 1e-3 || $y0 < $zy0 - 1e-3 || $x1 > $zx1 + 1e-3 || $y1 > $zy1 + 1e-3} {
        lappend outside [$inst getName]
      }
    }
    expect {$flops == $passthru_width} "pass-through $stage: $flops flops bound to its region"
    expect {[llength $outside] == 0} "pass-through $stage: every member inside [join [lmap value $zone {format %.2f $value}] { }] ([llength $outside] outside)"
    lassign $zone zx0 zy0 zx1 zy1
    set at_edge [expr {$side eq "west" ? $zx0 <= [um [$core xMin]] + 1e-3 : $zx1 >= [um [$core xMax]] - 1e-3}]
    set in_channel 1
    foreach inst $banks {
      if {[overlaps $zone [box_of $inst]]} {
        set in_channel 0
      }
    }
    expect {$at_edge && $in_channel} "pass-through $stage: region at the $side end of the $side channel"
  }

  # Scan: 16 core chains, each through one bank chain, and two pass-through chains.
  set per_chain {}
  for {set index 0} {$index < 16} {incr index} {
    dict set per_chain $index {core_clk 1}
  }
  dict set per_chain 16 {pb_clk 0}
  dict set per_chain 17 {pb_clk 0}
  check_chain_settings {core_clk 16 pb_clk 2}
  check_chains 18 $per_chain

  # Layers
  expect {$max_routing_layer eq $limit(top_layer)} "settings: max_routing_layer $max_routing_layer is the specification's $limit(top_layer)"
  expect {$max_supply_layer eq $limit(top_supply_layer)} "settings: max_supply_layer $max_supply_layer is the specification's $limit(top_supply_layer)"
  check_layer_setting signal_layers $signal_layers $limit(top_layer)
  check_layer_setting clock_layers $clock_layers $limit(top_layer)
  check_layers $limit(top_layer) $limit(top_supply_layer)
} else {
  # Outline, as the settings give it
  expect {abs($die_width - $bank_width) < 1e-3 && abs($die_height - $bank_height) < 1e-3} \
    [format "bank outline %.1f x %.1f um is the settings' %.1f x %.1f" $die_width $die_height $bank_width $bank_height]

  # Data macro on the outer (west) edge, pins toward the logic
  set data [macros_of $data_master]
  expect {[llength $data] == 1} "one $data_master data macro ([llength $data] found)"
  foreach inst $data {
    lassign [box_of $inst] x0
    expect {$x0 <= [um [$core xMin]] + 1.0} "data macro [$inst getName] on the west edge"
    expect {[pin_edge $inst] eq "east"} "data macro [$inst getName] faces its pins east ([$inst getOrient])"
  }

  # Tag macros: a facing pair on the north edge and one on the south edge
  set tags [macros_of $tag_master]
  expect {[llength $tags] == 4} "four $tag_master tag macros ([llength $tags] found)"
  set middle [expr {($die_y0 + $die_y1) / 2}]
  foreach row {north south} {
    set pair [lsort -real -index 0 [lmap inst $tags {
      lassign [box_of $inst] x0 y0 x1 y1
      if {($row eq "north") != (($y0 + $y1) / 2 > $middle)} continue
      list $x0 $inst
    }]]
    if {[llength $pair] != 2} {
      fail "tag macros: [llength $pair] on the $row edge, expected 2"
      continue
    }
    lassign [lmap entry $pair {lindex $entry 1}] west east
    set gap [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
    expect {[pin_edge $west] eq "east" && [pin_edge $east] eq "west" && $gap > 0} \
      [format "tag pair on the %s edge faces its pin edges across %.2f um" $row $gap]
    set edge_y [expr {$row eq "north" ? [lindex [box_of $west] 3] : [lindex [box_of $west] 1]}]
    set core_edge [expr {$row eq "north" ? [um [$core yMax]] : [um [$core yMin]]}]
    expect {abs($edge_y - $core_edge) <= 1.0} "tag pair stands on the $row edge"
  }

  # Keep-outs: rows stop at the halo, and so do cells
  foreach inst $macros {
    set halo [list $halo_other_edge $halo_other_edge $halo_other_edge $halo_other_edge]
    check_keepout $inst $halo $halo
  }

  # Utilization outside the macros. The outline is sized for 54% with the final revision,
  # which leaves the base near 42%.
  set utilization [expr {$free_area > 0 ? $cell_area / $free_area : 1.0}]
  expect {$utilization >= 0.38 && $utilization <= 0.56} [format "utilization outside the macros %.1f%% (38%% to 56%%: base near 42%%, final 54%%)" [expr {100 * $utilization}]]

  # Pins, all on the spine side
  check_pins {* east} {} $limit(top_layer)
  expect {[layer_number $pin_layer] <= [layer_number $limit(top_layer)]} "settings: pin_layer $pin_layer at or below $limit(top_layer)"

  # Scan: four chains on core_clk
  set per_chain {0 {core_clk 0} 1 {core_clk 0} 2 {core_clk 0} 3 {core_clk 0}}
  check_chain_settings {core_clk 4}
  check_chains 4 $per_chain

  # Layers
  check_layer_setting signal_layers $signal_layers $limit(top_layer)
  check_layer_setting clock_layers $clock_layers $limit(top_layer)
  expect {$strap_layer eq $limit(top_supply_layer)} "settings: strap_layer $strap_layer is the specification's $limit(top_supply_layer)"
  check_layers $limit(top_layer) $limit(top_supply_layer)
}

finish
