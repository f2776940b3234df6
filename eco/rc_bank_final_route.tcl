source eco/rc_bank_final.tcl

# DETAILED ROUTE
# The final bank's detailed route went from 39,999 violations to 1,555 in 16 iterations (F13,
# K1, K3), the later ones some 20 to 40 minutes each. From iteration 17 the router's rip-up
# rules change and the count rose to 8,689, and iteration 20 ended at 2,363 (K1). The route
# stops after iteration 16 with what is left, and the stage writes its database.
set route_end_iteration 16
