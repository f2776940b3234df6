source flow/settings/rc_top_eco.tcl

# CLOCK ROUND
# The third round (eco/clock_top.tcl) moves the port registers of each clock towards their
# mean on the second round's extracted arrivals at the slow corner, by delay stages taken out
# of the tree's chains or added to them, and then runs the ECO stage. The targets leave room
# under the limits (core_clk 41.7 ps, pb_clk 50 ps) for the moves' own error and for the other
# corners. core_clk is not balanced by stages: its late registers (the walker's miss slots and
# walk registers, K2) sit under gate feeds whose one stage stands beside the trunk, and the
# balance could bring its farthest register only from 52.4 to 49.4 ps without moving the mean,
# which the banks' registers do not follow (predicted on K2's extraction). Those feeds' first
# stages are resized instead.
set eco_clock_balance {pb_clk core_clk}
set eco_clock_resize {core_clk}
set eco_clock_resize_master BUFx6f_ASAP7_75t_L
set eco_clock_resize_passes 3
set eco_clock_port_registers SDFH*      ;# the scan flops, which are the port registers
set eco_clock_target {pb_clk 36 core_clk 32}
# The moves are checked at the fast corner too, in a run of the timer of its own.
set eco_clock_fast_corner FF
set eco_clock_added_stages 4            ;# new stages on one chain at most
# Hold cells on the input paths of a register that the balance brings earlier against the mean
# by more than this (ps) come out, and the ECO stage repairs hold again.
set eco_clock_hold_release 40
# Pass-through inputs whose slew at SS is over this bound (ps) are routed again.
set eco_reroute_inputs pbw_in_*
set eco_reroute_slew 300
# How far each clock's mean may move (ps). pb_clk clocks only the pass-through registers,
# whose port budgets count from its mean register; on core_clk the banks' registers would not
# move with the mean (K2: -6.5 to +1.1 ps from it).
set eco_clock_mean_shift {pb_clk 60 core_clk 4}
