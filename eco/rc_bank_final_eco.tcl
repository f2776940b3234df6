source eco/rc_bank_final.tcl

# DETAILED ROUTE
# The final bank's route ends with violations left (eco/rc_bank_final_route.tcl), and the ECO's
# router would work on them for up to 64 iterations, the later ones some ten minutes each
# (F13). It stops after 8, as many as the base bank's ECO needs for its own changes (E8: 6).
set eco_route_end_iteration 8
