# The final top is an ECO of the base's routed top, like the base's second round.
source flow/settings/rc_top_eco.tcl
