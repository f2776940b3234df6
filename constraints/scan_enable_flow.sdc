# SCAN ENABLE
# Functional operation holds scan_en low, and scan_en changes only while the shift clock
# runs, at least four core_clk periods ahead of the next edge (asserted by the scan shift
# simulation). Paths from scan_en therefore get four cycles for setup and keep their hold
# check at the launch edge. The flow and the sign-off functional mode both read this file
# after the functional constraints, and the bank's view and hand-off constraints end with it.
# The shift mode holds scan_en at 1 by case analysis, so no path starts there.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
