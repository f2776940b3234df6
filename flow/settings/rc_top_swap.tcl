source flow/settings/rc_top_eco.tcl

# THRESHOLD SWAPS
# eco/swap_top.tcl swaps cells on the paths under this setup slack (ps) to SLVT in place, on
# the worst paths of each group, up to this many passes.
set eco_swap_setup_margin 3
set eco_swap_paths 20
set eco_swap_passes 4
