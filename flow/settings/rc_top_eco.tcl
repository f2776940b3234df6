source flow/settings/rc_top.tcl

# An ECO of a routed and finished top runs in a folder of its own.
set build_dir $::env(TOP_DIR)

# It starts from a database that has been through the final stage, where the resizer could not
# rebuild a net's tree from its global route (RSZ-0074 in R10's first run), so its changed nets
# are estimated from placement.
set eco_estimate_placement 1
