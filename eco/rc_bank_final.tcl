source flow/settings/rc_bank.tcl

# CLOCK TREE
# The north tag macros' clock buffer hangs on the tree net nearest its pin, which in the final
# bank is the trunk to the north-east registers. That trunk's buffer stays with its leaves.
set fence_clock_trunk 0

# The final bank has 1,408 more scan flops than the base, the flow hashes of the 88 waiter
# slots, and the stitching by place chains each one to the same bit of other slots. Their
# shift paths took hold repair past the resizer's default bound of 20% of the cells.
set hold_buffer_percent 25
set improve_after_hold 1
# The same shifts are stitched again along the tree before hold repair, so that each runs within
# one slot's gated tree, each flop followed by the nearest one below the same gate (F13: 1,942
# hold buffers and 32,600 um from each flop to the next, against 7,794 and 16,600 um stitched by
# place in F8).
set scan_order_by_tree 1

# The miss entries' result registers spread over some 40 um below each leaf, and 283 clock pins
# came over the slew limit (F10). Each leaf over it gets a driver for each group of its flops.
set skew_drive_buffer BUFx8_ASAP7_75t_L
set skew_leaf_size 16
set skew_leaf_extent 30                 ;# um, half perimeter of a group's box

# ROUTING
# Global route leaves overflow at the tag pairs' pin gap mouths and their columns (F13: 357 after
# 50 extra iterations), and that rest goes to the detailed router. The macro clock wires keep
# the default width, because the router drops a wide net's rule one net at a time, each time
# starting its iterations again (F11), and the north wires run up the congested pin gaps.
set grt_allow_congestion 1
set congestion_iterations 50
unset macro_clock_width
