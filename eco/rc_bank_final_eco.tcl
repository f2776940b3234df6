source eco/rc_bank_final.tcl

# DETAILED ROUTE
# The final bank's route ends with violations left (eco/rc_bank_final_route.tcl), and the ECO's
# router would work on them for up to 64 iterations, the later ones some ten minutes each
# (F13). It stops after 8, as many as the base bank's ECO needs for its own changes (E8: 6).
set eco_route_end_iteration 8

# HOLD
# With buffers alone the ECO's hold repair stopped in its own legalization (F22: DPL-0036 on 24
# cells after about 1,170 buffers for 640 endpoints at -53.4 ps), because the band's rows are
# full. With the kit's delay cells, as at the top, it reached -31.9 ps with 1.0% more area and
# legalized (F23).
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# REROUTED NETS
# The band and the slots' corner have no room for the nets that the ECO takes up again (F23:
# 194,210 violations after iteration 0 with the nets of cells within 1 um of a changed cell).
# Only the nets of cells that abut a changed cell are taken up, and hold repair adds no margin
# to the constraints' uncertainty, so that fewer hold cells go into the full rows (F25: 43 hold
# buffers and 6,673 nets beside the changed cells, 86,394 violations after iteration 0).
set eco_neighbour_reach 0
set hold_margin 0
