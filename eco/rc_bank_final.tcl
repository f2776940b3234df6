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
