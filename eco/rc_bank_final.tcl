source flow/settings/rc_bank.tcl

# CLOCK TREE
# The north tag macros' clock buffer hangs on the tree net nearest its pin, which in the final
# bank is the trunk to the north-east registers. That trunk's buffer stays with its leaves.
set fence_clock_trunk 0
