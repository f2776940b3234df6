source eco/rc_bank_final.tcl

# DETAILED ROUTE
# The final bank's detailed route went from 39,999 violations to 1,699 in 14 iterations (F13),
# the later ones some ten minutes each for a few percent. Like the top's, it stops after 20
# with what is left, and the stage writes its database.
set route_end_iteration 20
