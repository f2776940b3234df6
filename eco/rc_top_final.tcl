source flow/settings/rc_top.tcl

# The final top is an ECO of the base's routed top, in a folder of its own.
set build_dir $::env(TOP_DIR)
