source flow/settings/$::env(DESIGN).tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports $build_dir/logs

# CLOCK ROUND AT THE TOP
# The tree stage balanced both clocks on estimated wires (T9: pb_clk registers 424 to 446 ps),
# but the extracted routing of the second ECO round clocks them 508 to 682 ps (K2): the stage-2
# registers early, the stage-1 sideband registers late, and on core_clk the walker's miss slots
# late. This stage starts from the second round's final database and its extraction, and moves
# each clock's port registers towards their mean by taking delay stages out of the tree's delay
# chains or adding stages to them, judged on the extracted arrivals at the slow corner. It
# also routes again the input nets whose slew is over a bound. The nets that it changes are
# routed globally here, and the ECO stage that follows (flow/scripts/eco.tcl) repairs timing
# and routes them in detail.

# LIBRARIES AND DATABASE
suppress_message STA 1111
suppress_message STA 1140
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
# A run in measuring mode (ECO_CLOCK_MEASURE set, started by this script itself) reads the
# fast corner instead, replays the resized feed stages and writes the arrivals and stage delays
# there, since one run of the timer times one corner as sign-off does.
set measuring [info exists ::env(ECO_CLOCK_MEASURE)]
set corner [expr {$measuring ? $eco_clock_fast_corner : $slow_corner}]
foreach lib $libs($corner) {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
remove_fillers
puts "clock round: [expr {$cells - [llength [$block getInsts]]}] fill cells removed from $::env(ECO_START_DB)"
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc rise_arrival {iterm} {
  return [expr {[get_property [pin_of $iterm] arrival_max_rise]}]
}

# FEEDS
# A gate feed's first stage stands beside the trunk and drives the feed's long wire to its gate,
# so it cannot come out; a larger buffer there brings the gate's registers earlier (on K2's
# extraction BUFx6f for BUFx4 took 13 to 21 ps off ten late feeds). For the clocks in
# eco_clock_resize, the first stage of each feed whose latest register lies more than the
# target after its clock's mean is resized, timed as it goes, and kept unless the clock's
# farthest register ends farther from the mean; up to eco_clock_resize_passes passes.
set resized {}
proc port_register_pins {clock} {
  global eco_clock_port_registers
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [string match $eco_clock_port_registers [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc clock_spread {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  return [list $mean $worst $times]
}
if {$measuring} {
  foreach {name master} [exec cat $::env(ECO_CLOCK_RESIZED)] {
    replace_cell $name $master
  }
}
foreach clock [expr {[info exists eco_clock_resize] && !$measuring ? $eco_clock_resize : {}}] {
  set pins [port_register_pins $clock]
  set target [dict get $eco_clock_target $clock]
  for {set pass 1} {$pass <= $eco_clock_resize_passes} {incr pass} {
    lassign [clock_spread $pins] mean worst times
    if {$pass == 1} {
      puts [format "clock round: %s before resizing, mean %.1f ps, farthest %.1f ps" $clock $mean $worst]
    }
    # The feeds above the late registers.
    set feeds {}
    foreach pin $pins time $times {
      if {$time - $mean <= $target} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[regexp {^clkbuf_skew_feed_\d+_0$} [$inst getName]] && [[$inst getMaster] getName] ne $eco_clock_resize_master} {
          if {$inst ni $feeds} {
            lappend feeds $inst
          }
        }
        set master [[$inst getMaster] getName]
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    set kept 0
    foreach inst $feeds {
      set original [[$inst getMaster] getName]
      replace_cell [$inst getName] $eco_clock_resize_master
      lassign [clock_spread $pins] trial_mean trial_worst
      if {$trial_worst < $worst + 0.05} {
        set worst $trial_worst
        lappend resized $inst
        incr kept
      } else {
        replace_cell [$inst getName] $original
      }
    }
    lassign [clock_spread $pins] mean worst
    puts [format "clock round: %s pass %d, %d of %d feeds resized, mean %.1f ps, farthest %.1f ps" \
      $clock $pass $kept [llength $feeds] $mean $worst]
    if {$kept == 0 || $worst <= $target} break
  }
}

# CHAINS
# A chain is a run of delay stages named clkbuf_<chain>_<n> (skew_leaf, skew_gate and
# skew_feed chains of the tree stage, skew_eco chains of this stage). Each port register is
# traced up its clock path; every chain on the way moves it. A register leaf without a chain
# can get one ahead of its driver.
set chain_pattern {^clkbuf_(skew_(?:leaf|gate|feed|eco)_\d+)_(\d+)$}
array set stages {}      ;# chain -> number of delay stages
array set stage_delay {} ;# chain -> measured delay of one stage, ps
array set fresh_leaf {}  ;# new chain -> the driver that it goes ahead of
set sinks {}             ;# {clock pin arrival chains leaf_point}
array set measured {}
array set stage_cell {}  ;# chain,stage -> the stage's delay from its input pin, ps
foreach clock $eco_clock_balance {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![string match $eco_clock_port_registers [[[$iterm getInst] getMaster] getName]]} continue
    set chains {}
    set leaf_point ""
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp $chain_pattern [$inst getName] -> chain step]} {
        if {$chain ni $chains} {
          lappend chains $chain
        }
        set stages($chain) [expr {max([info exists stages($chain)] ? $stages($chain) : 0, $step + 1)}]
        set stage_cell($chain,$step) [expr {[rise_arrival $driver] - [rise_arrival [$inst findITerm A]]}]
        if {$step > 0} {
          set previous [$block findInst clkbuf_${chain}_[expr {$step - 1}]]
          if {$previous ne "NULL"} {
            lappend measured($chain) [expr {[rise_arrival $driver] - [rise_arrival [$previous findITerm Y]]}]
          }
        }
      } elseif {$leaf_point eq "" && ![llength $chains] && [string match BUF* $master]} {
        set leaf_point [$inst getName]
      }
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
    }
    lappend sinks [list $clock [$iterm getInst] [get_property $pin arrival_max_rise] $chains $leaf_point]
  }
}
# A stage's delay is the median of its chain's measured stages after the first (whose input
# wire can be long), or the median of all chains where a chain has one stage.
set all_delays {}
foreach chain [array names measured] {
  set values [lsort -real $measured($chain)]
  set stage_delay($chain) [lindex $values [expr {[llength $values] / 2}]]
  lappend all_delays $stage_delay($chain)
}
set all_delays [lsort -real $all_delays]
set default_delay [expr {[llength $all_delays] ? [lindex $all_delays [expr {[llength $all_delays] / 2}]] : $skew_delay_stage}]
proc delay_of {chain} {
  global stage_delay default_delay
  return [expr {[info exists stage_delay($chain)] ? $stage_delay($chain) : $default_delay}]
}
# Taking stages out of a chain saves their own delays from input pin to output, last stage
# first: the first stage's is the largest, since the long wire ahead of it slows its input
# (R11 took out all three stages of four sideband leaves, predicted at 81 ps and measured at
# about 107 ps). A new stage adds the chain's median stage.
proc key_delta {key step} {
  global stages stage_cell
  if {$step >= 0} {
    return [expr {$step * [delay_of $key]}]
  }
  set saved 0.0
  for {set stage [expr {$stages($key) - 1}]} {$stage >= $stages($key) + $step} {incr stage -1} {
    set saved [expr {$saved + ([info exists stage_cell($key,$stage)] ? $stage_cell($key,$stage) : [delay_of $key])}]
  }
  return [expr {-$saved}]
}
proc predicted {sink} {
  global shift
  lassign $sink clock inst arrival chains leaf_point
  set time $arrival
  foreach key [concat $chains [expr {$leaf_point ne "" ? "leaf:$leaf_point" : ""}]] {
    if {[info exists shift($key)]} {
      set time [expr {$time + [key_delta $key $shift($key)]}]
    }
  }
  return $time
}
puts [format "clock round: %d port registers, %d chains, median stage %.1f ps" \
  [llength $sinks] [array size stages] $default_delay]

# FAST CORNER
if {$measuring} {
  set handle [open $::env(ECO_CLOCK_MEASURE) w]
  foreach sink $sinks {
    puts $handle [list sink [[lindex $sink 1] getName] [lindex $sink 2]]
  }
  foreach key [array names stage_cell] {
    puts $handle [list stage $key $stage_cell($key)]
  }
  foreach chain [array names stage_delay] {
    puts $handle [list median $chain $stage_delay($chain)]
  }
  puts $handle [list default $default_delay]
  close $handle
  exit
}
array set fast_arrival {}
array set fast_cell {}
array set fast_delay {}
set fast_default $default_delay
if {[info exists eco_clock_fast_corner]} {
  set handle [open $build_dir/reports/5_clock_resized.txt w]
  foreach inst $resized {
    puts $handle [list [$inst getName] [[$inst getMaster] getName]]
  }
  close $handle
  set ::env(ECO_CLOCK_RESIZED) $build_dir/reports/5_clock_resized.txt
  set ::env(ECO_CLOCK_MEASURE) $build_dir/reports/5_clock_fast.txt
  exec openroad -no_init -exit [info script] > $build_dir/logs/5_clock_fast.log 2>@1
  unset ::env(ECO_CLOCK_MEASURE)
  foreach line [split [string trim [exec cat $build_dir/reports/5_clock_fast.txt]] "\n"] {
    switch [lindex $line 0] {
      sink {set fast_arrival([lindex $line 1]) [lindex $line 2]}
      stage {set fast_cell([lindex $line 1]) [lindex $line 2]}
      median {set fast_delay([lindex $line 1]) [lindex $line 2]}
      default {set fast_default [lindex $line 1]}
    }
  }
  puts "clock round: [array size fast_arrival] port registers timed at $eco_clock_fast_corner as well"
}
proc fast_key_delta {key step} {
  global stages fast_cell fast_delay fast_default
  set one [expr {[info exists fast_delay($key)] ? $fast_delay($key) : $fast_default}]
  if {$step >= 0} {
    return [expr {$step * $one}]
  }
  set saved 0.0
  for {set stage [expr {$stages($key) - 1}]} {$stage >= $stages($key) + $step} {incr stage -1} {
    set saved [expr {$saved + ([info exists fast_cell($key,$stage)] ? $fast_cell($key,$stage) : $one)}]
  }
  return [expr {-$saved}]
}
proc fast_predicted {sink} {
  global shift fast_arrival
  lassign $sink clock inst arrival chains leaf_point
  set time $fast_arrival([$inst getName])
  foreach key [concat $chains [expr {$leaf_point ne "" ? "leaf:$leaf_point" : ""}]] {
    if {[info exists shift($key)]} {
      set time [expr {$time + [fast_key_delta $key $shift($key)]}]
    }
  }
  return $time
}

# BALANCE
# Each clock is balanced towards a trial centre T: going down from the root, every chain (and
# every plain register leaf) whose registers, as moved by the chains above it, do not all lie
# within a band round T takes the fewest stages that bring them into it, or else the stages that
# bring them nearest T at their farthest. Centres are tried 1 ps apart over
# the means within eco_clock_mean_shift of where it was: of those that bring every register
# within the target of the new mean, the one whose registers move least against the mean on
# average is kept, else the one whose registers end nearest their new mean, with fewer moved stages on a
# tie. The banks'
# registers stay where they are, so core_clk's mean may move only a little. A leaf or gate chain can lose all its stages, which
# stand beside its loads; a feed keeps its first stage, which stands beside the trunk at the
# start of the feed's long wire. New stages go after a chain's last one or ahead of a plain
# leaf's driver, up to eco_clock_added_stages on each.
proc key_range {key} {
  global stages eco_clock_added_stages
  if {[string match leaf:* $key]} {
    return [list 0 $eco_clock_added_stages]
  }
  set removable [expr {[string match skew_feed_* $key] ? $stages($key) - 1 : $stages($key)}]
  set addable [expr {$stages($key) > 0 ? $eco_clock_added_stages : 0}]
  return [list [expr {-max(0, $removable)}] $addable]
}
array set shift {}
foreach clock $eco_clock_balance {
  # Registers under each key, and the keys in order from the root.
  array unset under
  set order {}
  set times {}
  set index 0
  foreach sink $sinks {
    lassign $sink sink_clock inst arrival chains leaf_point
    if {$sink_clock ne $clock} {
      incr index
      continue
    }
    set keys [lreverse $chains]
    if {$leaf_point ne ""} {
      lappend keys leaf:$leaf_point
    }
    set depth 0
    foreach key $keys {
      lappend under($key) $index
      lappend order [list $depth $key]
      incr depth
    }
    set arrival_of($index) $arrival
    lappend times $arrival
    incr index
  }
  set keys_in_order {}
  foreach entry [lsort -integer -index 0 [lsort -unique $order]] {
    set key [lindex $entry 1]
    if {$key ni $keys_in_order} {
      lappend keys_in_order $key
    }
  }
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set worst 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time - $mean))}]
  }
  puts [format "clock round: %s before, mean %.1f ps, farthest %.1f ps, %d keys" $clock $mean $worst [llength $keys_in_order]]
  set best ""
  set reach [dict get $eco_clock_mean_shift $clock]
  # The band leaves room for the mean itself to move from the centre.
  set band [expr {[dict get $eco_clock_target $clock] - 6}]
  for {set centre [expr {$mean - $reach - 20}]} {$centre <= $mean + $reach + 20} {set centre [expr {$centre + 1}]} {
    array unset moved
    foreach index [array names arrival_of] {
      set moved($index) $arrival_of($index)
    }
    set trial {}
    set stages_moved 0
    foreach key $keys_in_order {
      lassign [key_range $key] low high
      if {$low == 0 && $high == 0} continue
      set low_time inf
      set high_time -inf
      foreach index $under($key) {
        set low_time [expr {min($low_time, $moved($index))}]
        set high_time [expr {max($high_time, $moved($index))}]
      }
      # The fewest stages that bring the registers within the target of the centre, else
      # those that bring them nearest it.
      set choice 0
      set choice_error [expr {max(abs($low_time - $centre), abs($high_time - $centre))}]
      if {$choice_error > $band} {
        for {set step $low} {$step <= $high} {incr step} {
          set delta [key_delta $key $step]
          set error [expr {max(abs($low_time + $delta - $centre), abs($high_time + $delta - $centre))}]
          set fits [expr {$error <= $band}]
          set choice_fits [expr {$choice_error <= $band}]
          if {($fits && (!$choice_fits || abs($step) < abs($choice))) ||
              (!$fits && !$choice_fits && $error < $choice_error - 0.5)} {
            set choice $step
            set choice_error $error
          }
        }
      }
      if {$choice != 0} {
        lappend trial $key $choice
        incr stages_moved [expr {abs($choice)}]
        set delta [key_delta $key $choice]
        foreach index $under($key) {
          set moved($index) [expr {$moved($index) + $delta}]
        }
      }
    }
    set total 0.0
    foreach index [array names moved] {
      set total [expr {$total + $moved($index)}]
    }
    set new_mean [expr {$total / $count}]
    set new_worst 0.0
    foreach index [array names moved] {
      set new_worst [expr {max($new_worst, abs($moved($index) - $new_mean))}]
    }
    if {abs($new_mean - $mean) > $reach} continue
    # Within the target, the trial whose registers move least against the mean on average is kept:
    # the port budgets count from the mean register, so a register brought earlier against it
    # loses setup on its input paths, and one brought later loses hold.
    set within [expr {$new_worst <= [dict get $eco_clock_target $clock]}]
    set largest_move 0.0
    foreach index [array names moved] {
      set largest_move [expr {$largest_move + abs($moved($index) - $arrival_of($index) - ($new_mean - $mean)) / $count}]
    }
    if {$best eq ""} {
      set better 1
    } elseif {$within && [lindex $best 5]} {
      set better [expr {$largest_move < [lindex $best 6] - 0.5 ||
        ($largest_move < [lindex $best 6] + 0.5 && $stages_moved < [lindex $best 2])}]
    } elseif {$within || [lindex $best 5]} {
      set better $within
    } else {
      set better [expr {$new_worst < [lindex $best 0] - 0.5 ||
        ($new_worst < [lindex $best 0] + 0.5 && $stages_moved < [lindex $best 2])}]
    }
    if {$better} {
      set best [list $new_worst $new_mean $stages_moved $trial $centre $within $largest_move]
    }
  }
  lassign $best new_worst new_mean stages_moved trial centre within largest_move
  foreach {key choice} $trial {
    set shift($key) $choice
  }
  set mean_shift($clock) [expr {$new_mean - $mean}]
  set mean_before($clock) $mean
  array unset arrival_of
  puts [format "clock round: %s predicted, mean %.1f ps, farthest %.1f ps (target %.1f ps), %d stages moved,\
    mean move against the mean %.1f ps" $clock $new_mean $new_worst [dict get $eco_clock_target $clock] $stages_moved $largest_move]
}
# The fast corner: sign-off judges the port register skew at each corner, and delay stages save
# less there than the wires that they balance (R12: pb_clk 37.8 ps from the mean at SS, 58.7 ps
# at FF, the sideband leaves late). Where a clock's farthest register at the fast corner lies
# over the target, single stages are moved on its path, or on the path of the register at the
# other end, as long as the slow corner stays within the target or no farther than it was.
proc corner_spread {clock fast} {
  global sinks
  set times {}
  foreach sink $sinks {
    if {[lindex $sink 0] eq $clock} {
      lappend times [expr {$fast ? [fast_predicted $sink] : [predicted $sink]}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set worst 0.0
  set latest ""
  set earliest ""
  set index 0
  foreach sink $sinks {
    if {[lindex $sink 0] ne $clock} continue
    set time [lindex $times $index]
    incr index
    set worst [expr {max($worst, abs($time - $mean))}]
    if {$latest eq "" || $time > [lindex $latest 1]} {
      set latest [list $sink $time]
    }
    if {$earliest eq "" || $time < [lindex $earliest 1]} {
      set earliest [list $sink $time]
    }
  }
  return [list $worst $mean [lindex $latest 0] [lindex $earliest 0]]
}
if {[info exists eco_clock_fast_corner]} {
  foreach clock $eco_clock_balance {
    set target [dict get $eco_clock_target $clock]
    for {set move 0} {$move < 40} {incr move} {
      lassign [corner_spread $clock 1] fast_worst fast_mean latest earliest
      lassign [corner_spread $clock 0] slow_worst
      if {$move == 0} {
        puts [format "clock round: %s at %s, farthest %.1f ps" $clock $eco_clock_fast_corner $fast_worst]
      }
      if {$fast_worst <= $target} break
      set options {}
      foreach {sink step} [list $latest -1 $earliest 1] {
        lassign $sink - - - chains leaf_point
        foreach key [concat $chains [expr {$leaf_point ne "" ? "leaf:$leaf_point" : ""}]] {
          lassign [key_range $key] low high
          set now [expr {[info exists shift($key)] ? $shift($key) : 0}]
          if {$now + $step >= $low && $now + $step <= $high} {
            lappend options [list $key $step]
          }
        }
      }
      set chosen ""
      set chosen_worst $fast_worst
      foreach option $options {
        lassign $option key step
        set now [expr {[info exists shift($key)] ? $shift($key) : 0}]
        set shift($key) [expr {$now + $step}]
        lassign [corner_spread $clock 1] trial_fast
        lassign [corner_spread $clock 0] trial_slow
        set shift($key) $now
        if {$trial_fast < $chosen_worst - 0.5 && $trial_slow <= max($target, $slow_worst)} {
          set chosen $option
          set chosen_worst $trial_fast
        }
      }
      if {$chosen eq ""} break
      lassign $chosen key step
      set shift($key) [expr {([info exists shift($key)] ? $shift($key) : 0) + $step}]
    }
    lassign [corner_spread $clock 1] fast_worst fast_mean
    lassign [corner_spread $clock 0] slow_worst slow_mean
    set mean_shift($clock) [expr {$slow_mean - $mean_before($clock)}]
    puts [format "clock round: %s predicted, farthest %.1f ps at %s and %.1f ps at %s" \
      $clock $slow_worst $slow_corner $fast_worst $eco_clock_fast_corner]
  }
}

set report [open $build_dir/reports/5_clock_moves.rpt w]
foreach key [lsort [array names shift]] {
  if {$shift($key) != 0} {
    puts $report [format "%-48s %+d stages, %+.1f ps" $key $shift($key) [key_delta $key $shift($key)]]
  }
}
close $report

# HOLD CELLS
# Hold repair put delay cells on input paths whose register was clocked late against the mean
# register, from which the port budgets count. Where the balance brings such a register earlier
# against that mean by more than eco_clock_hold_release, the hold cells between its input ports
# and its data pin come out, and the ECO stage's hold repair adds what the new clock needs (R11
# kept them and missed setup by 28.5 ps on the stage-1 sideband inputs).
set released {}
foreach sink $sinks {
  lassign $sink clock inst arrival chains leaf_point
  set moved_by [expr {[predicted $sink] - $arrival - $mean_shift($clock)}]
  if {$moved_by > -$eco_clock_hold_release} continue
  set data_pin [sta::find_pin "[$inst getName]/D"]
  if {$data_pin ne "NULL" && $data_pin ne ""} {
    foreach cell [get_fanin -to $data_pin -flat -only_cells -levels 12] {
      set cell_name [get_full_name $cell]
      if {![regexp {^hold\d+$} $cell_name]} continue
      set starts [get_fanin -to [get_pins $cell_name/A] -flat -startpoints_only]
      set from_ports 1
      foreach start $starts {
        if {![$start is_top_level_port]} {
          set from_ports 0
        }
      }
      if {$from_ports && $cell_name ni $released} {
        lappend released $cell_name
      }
    }
  }
}
puts "clock round: [llength $released] hold cells on input paths come out"
# A dry run (ECO_CLOCK_DRY set) stops here, with the moves and counts reported.
if {[info exists ::env(ECO_CLOCK_DRY)]} {
  exit
}

# EDITS
# Changed nets lose their wires while the global router is in incremental mode, which routes
# them again, and new stages are legalized with every other cell locked.
global_route -start_incremental
set changed_nets {}
set new_insts {}
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $to
  }
}
# A new stage stands where the cell that it is cloned from stands, and joins its region.
proc new_stage {name master beside} {
  global block new_insts
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  if {[$beside getGroup] ne "NULL"} {
    [$beside getGroup] addInst $buffer
  }
  lappend new_insts $buffer
  return $buffer
}
proc add_stage {name master beside input_net} {
  global block
  set buffer [new_stage $name $master $beside]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  move_loads $input_net $output
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  return $output
}
set removed 0
set added 0
set eco_index 0
foreach key [lsort [array names shift]] {
  set count $shift($key)
  if {$count == 0} continue
  if {[string match leaf:* $key]} {
    # A new chain ahead of a register leaf's driver.
    set driver [$block findInst [string range $key 5 end]]
    set input [[$driver findITerm A] getNet]
    set chain skew_eco_$eco_index
    incr eco_index
    [$driver findITerm A] disconnect
    lappend changed_nets [$input getName]
    set previous_output $input
    for {set step 0} {$step < $count} {incr step} {
      set buffer [new_stage ${chain}_$step $skew_delay_buffer $driver]
      set output [odb::dbNet_create $block clknet_${chain}_$step]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $previous_output
      [$buffer findITerm Y] connect $output
      set previous_output $output
      incr added
    }
    [$driver findITerm A] connect $previous_output
    continue
  }
  if {$count < 0} {
    for {set step 0} {$step < -$count} {incr step} {
      set last [$block findInst clkbuf_${key}_[expr {$stages($key) - 1}]]
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm Y] getNet]
      odb::dbInst_destroy $last
      move_loads $output $input
      odb::dbNet_destroy $output
      lappend changed_nets [$input getName]
      incr stages($key) -1
      incr removed
    }
  } else {
    for {set step 0} {$step < $count} {incr step} {
      set last [$block findInst clkbuf_${key}_[expr {$stages($key) - 1}]]
      set output [[$last findITerm Y] getNet]
      add_stage ${key}_$stages($key) [[$last getMaster] getName] $last $output
      lappend changed_nets [$output getName]
      incr stages($key)
      incr added
    }
  }
}

foreach cell_name $released {
  set cell [$block findInst $cell_name]
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  move_loads $output $input
  odb::dbNet_destroy $output
  lappend changed_nets [$input getName]
}

# Input nets over the slew bound are routed again.
set slow_inputs {}
foreach port [get_ports -quiet $eco_reroute_inputs] {
  if {[get_property $port direction] ne "input"} continue
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[get_property [pin_of $iterm] slew_max] > $eco_reroute_slew} {
      lappend slow_inputs $net
      break
    }
  }
}
foreach net $slow_inputs {
  lappend changed_nets [$net getName]
}

set locked {}
foreach inst [concat $new_insts $resized] {
  set is_new([$inst getName]) 1
}
foreach inst [$block getInsts] {
  if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# A resized feed stage keeps its nets in the extraction, which its wires will follow closely.
set kept_in_extraction {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend kept_in_extraction [$net getName]
    }
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed_nets [$net getName]
    }
  }
}
# A net that a later removal destroyed is gone by now.
set rerouted 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "clock round: $removed delay stages taken out, $added added, [llength $resized] feed stages resized,\
  [llength $slow_inputs] input nets over $eco_reroute_slew ps, [expr {$rerouted + [llength $kept_in_extraction]}] nets\
  routed again"
write_db $build_dir/5_route.odb

# PARASITICS
# The ECO stage reads the start's extraction over its own estimate, so the nets changed here
# leave it and are estimated there (R11 read them stale from the extraction, and its repair
# missed the clock moves).
set dropped [dict create]
foreach name $changed_nets {
  dict set dropped [string map {\\ {}} $name] 1
}
set source [open $::env(ECO_START_SPEF)]
set target [open $build_dir/5_route.spef w]
array set index_name {}
set in_map 0
set skipping 0
set skipped 0
while {[gets $source line] >= 0} {
  if {[string match "\*NAME_MAP*" $line]} {
    set in_map 1
  } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    set index_name($index) [string map {\\ {}} $name]
  } elseif {[string match "\*D_NET *" $line]} {
    set in_map 0
    set reference [string range [lindex $line 1] 1 end]
    set name [expr {[info exists index_name($reference)] ? $index_name($reference) : [string map {\\ {}} [lindex $line 1]]}]
    set skipping [dict exists $dropped $name]
    if {$skipping} {
      incr skipped
    }
  }
  if {!$skipping} {
    puts $target $line
  }
  if {$skipping && [string match "\*END*" $line]} {
    set skipping 0
  }
}
close $source
close $target
puts "clock round: $skipped changed nets left out of the extraction"
