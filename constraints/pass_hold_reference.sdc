# PASS-THROUGH HOLD REFERENCE (flow only: the top's second ECO round)
# Read after the functional constraints in place of scan_enable_flow.sdc, which it reads first.
#
# Sign-off times each corner in a session of its own, so at the fast corner the pass-through
# inputs' delays count from the pb_clk register nearest that corner's mean clock arrival. With
# both corners loaded, at_mean_arrival takes the register nearest both corners' means instead:
# on R10's final database and extraction that was u_passthru.out_side[25]_reg with both corners
# and u_passthru.stage1_data[109]_reg with the fast corner alone, and the hold of the
# pass-through inputs read +5.04 ps in the flow against -0.43 ps at sign-off.
#
# Here the pass-through inputs' budgets (the functional constraints' 450 ps and 0 ps) count from
# the register nearest the fast corner's mean, so that hold repair sees the figure that
# sign-off reads at the fast corner (-0.43 ps on R10's files, read in a session with both
# corners loaded). OpenSTA keeps one reference pin for both budgets of a port, so setup counts
# from that register too: the worst setup from these inputs, the stage-1 gate's enable, read
# 55.1 ps there against 78.2 ps from the register that both means choose.
# Sign-off reads the functional constraints and scan_enable_flow.sdc, not this file.
source constraints/scan_enable_flow.sdc

# The words '-clock CLOCK -reference_pin PIN' for the register nearest the clock's mean
# arrival at one corner, ranked as at_mean_arrival ranks them with that corner loaded alone.
proc at_corner_mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "at_corner_mean_arrival: $name has no propagated arrival at corner $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "at_corner_mean_arrival: $name reaches no register upright at corner $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts "pass_hold_reference: $name counts from $label at corner $corner"
  return [list -clock $name -reference_pin $pin]
}

set pass_reference [at_corner_mean_arrival pb_clk $::fast_corner]
set pass_inputs [get_ports {pbw_in_data[*] pbw_in_side[*]}]
set_input_delay {*}$pass_reference -max 450 $pass_inputs
set_input_delay {*}$pass_reference -min 0 $pass_inputs
