source flow/settings/rc_top.tcl

# An ECO of a routed and finished top runs in a folder of its own.
set build_dir $::env(TOP_DIR)

# It starts from a database that has been through the final stage, where the resizer could not
# rebuild a net's tree from its global route (RSZ-0074 in R10's first run), so its changed nets
# are estimated from placement.
set eco_estimate_placement 1

# Sign-off times the fast corner alone and counts the pass-through inputs' hold from the pb_clk
# register nearest that corner's mean arrival, where the flow's both corners chose another one
# (R10: +5.04 ps in the flow, -0.43 ps at sign-off). The round reads the pass-through budgets
# again from the fast corner's register, after the scan enable's paths.
set sdc_flow constraints/pass_hold_reference.sdc
