source scripts/check_common.tcl

# SETTINGS AND DATABASE
require_env {CHECK_LEVEL}
if {$env(CHECK_LEVEL) eq "rc_top"} {
  require_env {BANK_LIB_SS}
  require_file $env(BANK_LIB_SS)
}
source_settings $env(CHECK_LEVEL)
foreach lib $libs($slow_corner) {
  read_liberty $lib
}
set block [read_level_database]
puts "check_clock_skew $level: $database"

# TIMING
# The functional constraints at the slow corner, with propagated clocks and without derates,
# so that arrivals are the tree's own. Parasitics are the routed ones when CHECK_SPEF names them.
read_sdc $sdc_func
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
  require_file $env(CHECK_SPEF)
  read_spef $env(CHECK_SPEF)
  puts "parasitics: $env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
# Arrivals are read from the timing graph, which this brings up to date.
report_worst_slack -max -digits 1

# The latency of a pin's rising edge in ps, or "" where no propagated clock reaches it.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![string match "*(clock prop)*" [$path tag]]} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# BANK VIEW
# The bank's insertion from its Liberty view: the clock tree paths of core_clk.
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("?core_clk"?\)\s*\{(.*?)\n    \}} $text -> pin_text]} {
    stop "$path has no pin core_clk"
  }
  set found {}
  foreach kind {min max} {
    set pattern [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
    if {![regexp $pattern $pin_text -> value]} {
      stop "$path has no ${kind}_clock_tree_path rise value on core_clk"
    }
    lappend found $value
  }
  return $found
}

# TREE
# A clock port whose own net still reaches register or clock gate pins has no tree. The bar
# is 5% of the clock's period, within a level and across the bank boundary.
set percent 5.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bar [expr {$percent / 100.0 * $period}]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "clock $name has no port with a net"
    continue
  }
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] || [string match ICG* [$master getName]])} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "clock $name: no tree, $direct register and clock gate pins hang on the port's net"
    continue
  }

  # REGISTERS
  # Flops, latches and SRAM clock pins of the clock; the banks count as partitions below.
  set times {}
  set late_pin ""
  set early_pin ""
  set earliest 0
  set latest 0
  set unclocked 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "rc_bank"} continue
    set time [arrival $pin]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    if {$late_pin eq "" || $time > $latest} {
      set late_pin [get_full_name $pin]
      set latest $time
    }
    if {$early_pin eq "" || $time < $earliest} {
      set early_pin [get_full_name $pin]
      set earliest $time
    }
    lappend times $time
  }
  expect {$unclocked == 0} "clock $name: every register clock pin has a propagated arrival ($unclocked without)"
  if {[llength $times] == 0} {
    fail "clock $name reaches no register"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %s: %d registers, insertion %.1f to %.1f ps, mean %.1f (earliest %s, latest %s)" \
    $name [llength $times] $earliest $latest $mean $early_pin $late_pin]
  expect {$latest - $earliest <= $bar} [format "clock %s: skew at the registers %.1f ps, at most %.1f (%.0f%% of %.0f ps)" \
    $name [expr {$latest - $earliest}] $bar $percent $period]
  set level_times($name) [list $earliest $latest $mean $bar]
}

# BANK BOUNDARY
# A bank's registers see the top's arrival at its clock pin plus the insertion of its view.
# The middle of that range must lie within the bar of the top registers' mean. The bank's own
# spread is judged at its level.
if {$level eq "rc_top"} {
  lassign [view_insertion $env(BANK_LIB_SS)] view_min view_max
  puts [format "bank view %s: insertion %.1f to %.1f ps" $env(BANK_LIB_SS) $view_min $view_max]
  set banks [get_cells -filter "ref_name == rc_bank" *]
  expect {[llength $banks] == 4} "four rc_bank instances ([llength $banks] found)"
  if {[info exists level_times(core_clk)]} {
    lassign $level_times(core_clk) earliest latest mean bar
    foreach cell $banks {
      set bank [get_full_name $cell]
      set pin [get_pins $bank/core_clk]
      set time [arrival $pin]
      if {$time eq ""} {
        fail "bank $bank: no propagated arrival at [get_full_name $pin]"
        continue
      }
      set first [expr {$time + $view_min}]
      set last [expr {$time + $view_max}]
      set offset [expr {($first + $last) / 2 - $mean}]
      puts [format "bank %s: clock pin at %.1f ps, registers %.1f to %.1f ps" $bank $time $first $last]
      expect {abs($offset) <= $bar} [format "bank %s: skew across the boundary %+.1f ps (registers' middle against the top registers' mean), at most %.1f" $bank $offset $bar]
    }
  }
}

finish "check_clock_skew $level"
