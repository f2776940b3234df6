# SCAN ENABLE IN THE FLOW
# Functional operation holds scan_en low, and scan_en changes only while the shift clock
# runs, at least four core_clk periods ahead of the next edge (asserted by the scan shift
# simulation). The flow repairs against the functional constraints alone, so it gives paths
# from scan_en four cycles for setup and keeps their hold check at the launch edge. Sign-off
# holds scan_en low in its functional mode and times it at 10 ns in the shift mode.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
