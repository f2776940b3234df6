source eco/rc_bank_final.tcl

# DETAILED ROUTE
# The final bank's detailed route went from 39,999 violations to 1,588 in 14 iterations and to
# 1,555 in 16 (F13, K1). From iteration 17 the router's rip-up rules change, and the count rose
# to 8,689 and came back only to 2,363 by iteration 20 (K1). So the route stops after
# iteration 16 with what is left, and the stage writes its database.
set route_end_iteration 16
