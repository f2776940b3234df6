source flow/settings/rc_top_eco.tcl

# CLOCK ROUND
# The third round (eco/clock_top.tcl) moves the port registers of each clock towards their
# mean on the second round's extracted arrivals at the slow corner, by delay stages taken out
# of the tree's chains or added to them, and then runs the ECO stage. The targets leave room
# under the limits (core_clk 41.7 ps, pb_clk 50 ps) for the moves' own error and for the other
# corners.
set eco_clock_balance {pb_clk}
set eco_clock_port_registers SDFH*      ;# the scan flops, which are the port registers
set eco_clock_target {pb_clk 36}
set eco_clock_added_stages 2            ;# new stages on one chain at most
# Pass-through inputs whose slew at SS is over this bound (ps) are routed again.
set eco_reroute_inputs pbw_in_*
set eco_reroute_slew 300
# How far each clock's mean may move (ps): the banks' registers, within a few ps of the top's
# mean on core_clk now (K2: -6.5 to +1.1 ps), do not move with it.
set eco_clock_mean_shift {pb_clk 40}
