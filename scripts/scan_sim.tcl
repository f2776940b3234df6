source scripts/check_common.tcl

# INPUTS
# SCAN_LEVEL names the level, SCAN_NETLIST and SCAN_CHAINS its netlist and the placement's
# chain report. The top also takes the bank's netlist and report, since each bank chain is
# part of a top chain. SCAN_DIR receives the testbench's generated files.
require_env {SCAN_LEVEL SCAN_NETLIST SCAN_CHAINS SCAN_DIR}
set level $env(SCAN_LEVEL)
if {$level ni {rc_bank rc_top}} {
  stop "unknown level $level"
}
set netlists [list $env(SCAN_NETLIST)]
set reports [dict create $level $env(SCAN_CHAINS)]
if {$level eq "rc_top"} {
  require_env {SCAN_BANK_NETLIST SCAN_BANK_CHAINS}
  lappend netlists $env(SCAN_BANK_NETLIST)
  dict set reports rc_bank $env(SCAN_BANK_CHAINS)
}
foreach path [concat $netlists [dict values $reports]] {
  require_file $path
}
set seed [expr {[info exists env(SCAN_SEED)] ? $env(SCAN_SEED) : 1}]
file mkdir $env(SCAN_DIR)

# CHAIN REPORTS
# Each line holds a chain's index in the level's settings and one flop, from scan in to scan out.
proc read_chains {path} {
  set chains {}
  set handle [open $path]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
      close $handle
      stop "$path line $number is not 'index flop': $line"
    }
    dict lappend chains $index [string map {\\ {}} $name]
  }
  close $handle
  if {[dict size $chains] == 0} {
    stop "$path lists no chain"
  }
  return $chains
}

dict for {name path} $reports {
  set chains($name) [read_chains $path]
}

# The settings give each chain as {clock head tail}. A head or tail inside a bank names the
# bank's own chain by its scan port.
source_settings $level
if {![info exists scan_chains]} {
  set scan_chains [lmap head $scan_in_ports tail $scan_out_ports {list $clock_port $head $tail}]
}

# FLOPS OF EACH CHAIN
# Follows each chain from its scan_in port, through the bank chains it enters, to its scan_out port.
proc chain_port_index {name prefix} {
  if {![regexp "^${prefix}\\\[(\\d+)\\\]\$" $name -> index]} {
    return -1
  }
  return $index
}

proc entry_of_head {head} {
  set position 0
  foreach entry $::scan_chains {
    if {[lindex $entry 1] eq $head} {
      return $position
    }
    incr position
  }
  return -1
}

set sequences {}
set entry_index -1
foreach entry $scan_chains {
  incr entry_index
  set chain [chain_port_index [lindex $entry 1] scan_in]
  if {$chain < 0} continue
  set flops {}
  set hops 0
  set current $entry_index
  while 1 {
    lassign [lindex $scan_chains $current] clock head tail
    if {$clock ne ""} {
      if {![dict exists $chains($level) $current]} {
        stop "chain $chain: the report has no segment $current ($head to $tail)"
      }
      lappend flops {*}[dict get $chains($level) $current]
    }
    if {[chain_port_index $tail scan_out] >= 0} {
      break
    }
    if {![regexp {^([^/]+)/scan_in\[(\d+)\]$} $tail -> bank bank_chain]} {
      stop "chain $chain: cannot follow its tail $tail"
    }
    if {![info exists chains(rc_bank)] || ![dict exists $chains(rc_bank) $bank_chain]} {
      stop "chain $chain: no report of bank chain $bank_chain"
    }
    lappend flops {*}[lmap flop [dict get $chains(rc_bank) $bank_chain] {string cat $bank / $flop}]
    set current [entry_of_head "$bank/scan_out\[$bank_chain\]"]
    if {$current < 0 || [incr hops] > 8} {
      stop "chain $chain: nothing continues from $bank/scan_out\[$bank_chain\]"
    }
  }
  if {[chain_port_index $tail scan_out] != $chain} {
    stop "chain $chain ends at $tail, not at scan_out\[$chain\]"
  }
  dict set sequences $chain $flops
}
set chain_count [dict size $sequences]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $sequences $chain]} {
    stop "no chain starts at scan_in\[$chain\]"
  }
}

# NETLIST
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_2048x39} {
  read_liberty $platform/lib/NLDM/$master.lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $level
puts "scan_sim $level: [join $netlists {, }]"

# PORT VALUES
# Every functional input holds one random value through shift and capture. Test mode rises
# before the first edge, so the resets bypass their synchronizers, and they stay released.
expr {srand($seed)}
set fixed {core_clk clock pb_clk clock scan_en scan_enable scan_mode test_mode core_rst_n 1 pb_rst_n 1}
set port_value {}
set widths {}
set directions {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  if {[dict exists $widths $base]} {
    dict set widths $base [expr {max([dict get $widths $base], $bit + 1)}]
  } else {
    dict set widths $base [expr {$bit + 1}]
  }
  dict set directions $base [get_property $port direction]
  if {[get_property $port direction] eq "input" && ![dict exists $fixed $base] && $base ne "scan_in"} {
    dict set port_value $name [expr {int(rand() * 2)}]
  }
}

# CAPTURE PREDICTION
# A flop whose clock comes from a clock port through buffers and inverters alone captures a
# known value when its D comes the same way from an input port, or from the output of a
# chain flop, whose value the load set. Paths into a bank cross its pin to the top's net.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set hops 0} {$net ne "" && $hops < 4} {incr hops} {
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        return [list port [get_full_name $port]]
      }
    }
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[get_property $candidate direction] eq "output" && ![get_property $candidate is_hierarchical]} {
        set cell [get_cells -of_objects $candidate]
        return [list cell [get_full_name $cell] [get_property $cell ref_name] [get_name $candidate]]
      }
    }
    set boundary [get_pins -quiet [get_full_name $net]]
    if {$boundary eq "" || ![get_property $boundary is_hierarchical]} {
      return {}
    }
    set net [get_nets -quiet -of_objects $boundary]
  }
  return {}
}

proc trace_back {pin} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $pin]
    if {[lindex $driver 0] eq "port"} {
      return [list port [lindex $driver 1] $inverted]
    }
    if {[lindex $driver 0] ne "cell"} {
      return {other}
    }
    lassign $driver - cell master output
    if {[dict exists $::position $cell] && $output eq "QN"} {
      return [list flop $cell $inverted]
    }
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master]} {
      return [list gated $cell]
    } else {
      return [list other $cell]
    }
    set pin [get_pins $cell/A]
  }
  return {other}
}

set position {}
dict for {chain flops} $sequences {
  set index 0
  foreach flop $flops {
    dict set position $flop [list $chain $index]
    incr index
  }
}

set predictions {}
set gated 0
set missing {}
dict for {chain flops} $sequences {
  set index -1
  foreach flop $flops {
    incr index
    if {[get_cells -quiet $flop] eq ""} {
      lappend missing $flop
      continue
    }
    set clock [trace_back [get_pins $flop/CLK]]
    if {[lindex $clock 0] eq "gated"} {
      incr gated
    }
    if {[lindex $clock 0] ne "port" || [lindex $clock 2] != 0} continue
    set data [trace_back [get_pins $flop/D]]
    switch [lindex $data 0] {
      port {
        if {[dict exists $port_value [lindex $data 1]]} {
          lappend predictions [list $chain $index -1 [dict get $port_value [lindex $data 1]] [lindex $data 2]]
        }
      }
      flop {
        lassign [dict get $position [lindex $data 1]] source_chain source_index
        lappend predictions [list $chain $index $source_chain $source_index [expr {![lindex $data 2]}]]
      }
    }
  }
}
if {[llength $missing]} {
  stop "[llength $missing] flops of the report are not in the netlist, first [lindex $missing 0]"
}
set from_ports [llength [lsearch -all -index 2 $predictions -1]]
puts "capture: [llength $predictions] flops predicted ($from_ports from ports, [expr {[llength $predictions] - $from_ports}] from chain flops), $gated behind clock gates"

# GENERATED FILES
# The chain table, the design's instance with its port values, and empty modules for the
# physical cells (taps, fill), which have no Liberty function.
set lengths [lmap chain [lsort -integer [dict keys $sequences]] {llength [dict get $sequences $chain]}]
set handle [open $env(SCAN_DIR)/chains.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $handle "localparam int SEED = $seed;"
# Each prediction is {chain flop source_chain source_flop invert}, with source_chain -1 and
# the value in source_flop for a port.
set rows [lmap row $predictions {string cat "'{" [join $row ", "] "}"}]
if {[llength $rows] == 0} {
  set rows [list "'{-1, 0, 0, 0, 0}"]
}
puts $handle "localparam int PREDICTED = [llength $predictions];"
puts $handle "localparam int PREDICTION \[[llength $rows]\]\[5\] = '\{\n  [join $rows ",\n  "]\n\};"
close $handle

set handle [open $env(SCAN_DIR)/dut.svh w]
set connections {}
foreach base [lsort [dict keys $widths]] {
  set width [dict get $widths $base]
  if {$base eq "scan_in"} {
    lappend connections ".scan_in(scan_in)"
  } elseif {$base eq "scan_out"} {
    lappend connections ".scan_out(scan_out)"
  } elseif {[dict exists $fixed $base]} {
    lappend connections ".$base\([dict get $fixed $base]\)"
  } elseif {[dict get $directions $base] eq "input"} {
    set bits ""
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      set key [expr {$width == 1 && ![dict exists $port_value "$base\[0\]"] ? $base : "$base\[$bit\]"}]
      append bits [dict get $port_value $key]
    }
    lappend connections ".$base\($width'b$bits\)"
  } else {
    lappend connections ".$base\(\)"
  }
}
puts $handle "$level dut (\n  [join $connections ",\n  "]\n);"
close $handle

set stubs {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {[get_lib_cells -quiet */$master] ne "" || [dict exists $stubs $master]} continue
  if {$master in {rc_bank}} continue
  if {[llength [get_pins -quiet -of_objects $cell]] > 0} {
    stop "cell $master of [get_full_name $cell] has pins but no model"
  }
  dict set stubs $master 1
}
set handle [open $env(SCAN_DIR)/stubs.v w]
foreach master [dict keys $stubs] {
  puts $handle "module $master;\nendmodule\n"
}
close $handle
puts "chains: $chain_count, lengths [join $lengths { }]"
puts "physical cells without a model: [join [dict keys $stubs] {, }]"
