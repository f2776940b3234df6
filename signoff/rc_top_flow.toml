# The bank's views are its routed hand-off views; CI points bank_views at views written from
# the globally placed bank.
[vars]
bank_views = "build/rc_bank/handoff"

# FILES
[files]
synth = "build/synth/rc_top.v"
odb = "build/rc_top/round5/6_final.odb"
gds = "build/rc_top/round5/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rc_top_func.sdc", "constraints/scan_enable_flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rc_top_shift.sdc"]

# BANK PARTITION
# One Liberty view for each corner, each written in a session of its own.
[[macro]]
name = "rc_bank"
lef = "$bank_views/rc_bank.lef"
gds = "build/rc_bank/6_final.gds"
lib = { slow = "$bank_views/rc_bank_SS.lib", typical = "$bank_views/rc_bank_TT.lib", fast = "$bank_views/rc_bank_FF.lib" }

# TEST PORTS
# In functional mode the constraints give the test ports 50 ps from the clock edge rather
# than holding them by case analysis, so that the flow buffers the scan enable within a
# cycle and repairs hold on the shift paths. Their shift budget is the specification's.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own clock's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pb_rst_n"]
modes = ["shift"]
reason = "scan_mode takes both resets past their synchronizers to the reset registers, and the tester holds them steady while it shifts"

# SCAN
# The banks' scan inputs are tied in the RTL and driven by the top's chain segments in the
# layout. With scan_en held at 0 no bank register reads them, as the bank's own run proves.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_bank0/scan_in[0]" = 0, "u_bank0/scan_in[1]" = 0, "u_bank0/scan_in[2]" = 0, "u_bank0/scan_in[3]" = 0, "u_bank1/scan_in[0]" = 0, "u_bank1/scan_in[1]" = 0, "u_bank1/scan_in[2]" = 0, "u_bank1/scan_in[3]" = 0, "u_bank2/scan_in[0]" = 0, "u_bank2/scan_in[1]" = 0, "u_bank2/scan_in[2]" = 0, "u_bank2/scan_in[3]" = 0, "u_bank3/scan_in[0]" = 0, "u_bank3/scan_in[1]" = 0, "u_bank3/scan_in[2]" = 0, "u_bank3/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains, through the banks' own, after global placement"

# BUMPS
# Written by make signoff-bumps from the grid stage (flow/scripts/pdn_top.tcl).
# Bump feed points of rc_top: net, layer, x and y in um, on the M9 straps under each pad.
[power]
sources.VDD = [
  ["M9", 20.263, 5.905],
  ["M9", 20.263, 9.505],
  ["M9", 20.263, 13.105],
  ["M9", 20.263, 16.705],
  ["M9", 20.263, 20.305],
  ["M9", 20.263, 55.905],
  ["M9", 20.263, 59.505],
  ["M9", 20.263, 63.105],
  ["M9", 20.263, 66.705],
  ["M9", 20.263, 70.305],
  ["M9", 20.263, 105.905],
  ["M9", 20.263, 109.505],
  ["M9", 20.263, 113.105],
  ["M9", 20.263, 116.705],
  ["M9", 20.263, 120.305],
  ["M9", 20.263, 155.905],
  ["M9", 20.263, 159.505],
  ["M9", 20.263, 163.105],
  ["M9", 20.263, 166.705],
  ["M9", 20.263, 170.305],
  ["M9", 20.263, 205.905],
  ["M9", 20.263, 209.505],
  ["M9", 20.263, 213.105],
  ["M9", 20.263, 216.705],
  ["M9", 20.263, 220.305],
  ["M9", 20.263, 255.905],
  ["M9", 20.263, 259.505],
  ["M9", 20.263, 263.105],
  ["M9", 20.263, 266.705],
  ["M9", 20.263, 270.305],
  ["M9", 70.263, 5.905],
  ["M9", 70.263, 9.505],
  ["M9", 70.263, 13.105],
  ["M9", 70.263, 16.705],
  ["M9", 70.263, 20.305],
  ["M9", 70.263, 55.905],
  ["M9", 70.263, 59.505],
  ["M9", 70.263, 63.105],
  ["M9", 70.263, 66.705],
  ["M9", 70.263, 70.305],
  ["M9", 70.263, 105.905],
  ["M9", 70.263, 109.505],
  ["M9", 70.263, 113.105],
  ["M9", 70.263, 116.705],
  ["M9", 70.263, 120.305],
  ["M9", 70.263, 155.905],
  ["M9", 70.263, 159.505],
  ["M9", 70.263, 163.105],
  ["M9", 70.263, 166.705],
  ["M9", 70.263, 170.305],
  ["M9", 70.263, 205.905],
  ["M9", 70.263, 209.505],
  ["M9", 70.263, 213.105],
  ["M9", 70.263, 216.705],
  ["M9", 70.263, 220.305],
  ["M9", 70.263, 255.905],
  ["M9", 70.263, 259.505],
  ["M9", 70.263, 263.105],
  ["M9", 70.263, 266.705],
  ["M9", 70.263, 270.305],
  ["M9", 120.263, 5.905],
  ["M9", 120.263, 9.505],
  ["M9", 120.263, 13.105],
  ["M9", 120.263, 16.705],
  ["M9", 120.263, 20.305],
  ["M9", 120.263, 55.905],
  ["M9", 120.263, 59.505],
  ["M9", 120.263, 63.105],
  ["M9", 120.263, 66.705],
  ["M9", 120.263, 70.305],
  ["M9", 120.263, 105.905],
  ["M9", 120.263, 109.505],
  ["M9", 120.263, 113.105],
  ["M9", 120.263, 116.705],
  ["M9", 120.263, 120.305],
  ["M9", 120.263, 155.905],
  ["M9", 120.263, 159.505],
  ["M9", 120.263, 163.105],
  ["M9", 120.263, 166.705],
  ["M9", 120.263, 170.305],
  ["M9", 120.263, 205.905],
  ["M9", 120.263, 209.505],
  ["M9", 120.263, 213.105],
  ["M9", 120.263, 216.705],
  ["M9", 120.263, 220.305],
  ["M9", 120.263, 255.905],
  ["M9", 120.263, 259.505],
  ["M9", 120.263, 263.105],
  ["M9", 120.263, 266.705],
  ["M9", 120.263, 270.305],
  ["M9", 170.263, 5.905],
  ["M9", 170.263, 9.505],
  ["M9", 170.263, 13.105],
  ["M9", 170.263, 16.705],
  ["M9", 170.263, 20.305],
  ["M9", 170.263, 55.905],
  ["M9", 170.263, 59.505],
  ["M9", 170.263, 63.105],
  ["M9", 170.263, 66.705],
  ["M9", 170.263, 70.305],
  ["M9", 170.263, 105.905],
  ["M9", 170.263, 109.505],
  ["M9", 170.263, 113.105],
  ["M9", 170.263, 116.705],
  ["M9", 170.263, 120.305],
  ["M9", 170.263, 155.905],
  ["M9", 170.263, 159.505],
  ["M9", 170.263, 163.105],
  ["M9", 170.263, 166.705],
  ["M9", 170.263, 170.305],
  ["M9", 170.263, 205.905],
  ["M9", 170.263, 209.505],
  ["M9", 170.263, 213.105],
  ["M9", 170.263, 216.705],
  ["M9", 170.263, 220.305],
  ["M9", 170.263, 255.905],
  ["M9", 170.263, 259.505],
  ["M9", 170.263, 263.105],
  ["M9", 170.263, 266.705],
  ["M9", 170.263, 270.305],
  ["M9", 220.263, 5.905],
  ["M9", 220.263, 9.505],
  ["M9", 220.263, 13.105],
  ["M9", 220.263, 16.705],
  ["M9", 220.263, 20.305],
  ["M9", 220.263, 55.905],
  ["M9", 220.263, 59.505],
  ["M9", 220.263, 63.105],
  ["M9", 220.263, 66.705],
  ["M9", 220.263, 70.305],
  ["M9", 220.263, 105.905],
  ["M9", 220.263, 109.505],
  ["M9", 220.263, 113.105],
  ["M9", 220.263, 116.705],
  ["M9", 220.263, 120.305],
  ["M9", 220.263, 155.905],
  ["M9", 220.263, 159.505],
  ["M9", 220.263, 163.105],
  ["M9", 220.263, 166.705],
  ["M9", 220.263, 170.305],
  ["M9", 220.263, 205.905],
  ["M9", 220.263, 209.505],
  ["M9", 220.263, 213.105],
  ["M9", 220.263, 216.705],
  ["M9", 220.263, 220.305],
  ["M9", 220.263, 255.905],
  ["M9", 220.263, 259.505],
  ["M9", 220.263, 263.105],
  ["M9", 220.263, 266.705],
  ["M9", 220.263, 270.305],
  ["M9", 270.263, 5.905],
  ["M9", 270.263, 9.505],
  ["M9", 270.263, 13.105],
  ["M9", 270.263, 16.705],
  ["M9", 270.263, 20.305],
  ["M9", 270.263, 55.905],
  ["M9", 270.263, 59.505],
  ["M9", 270.263, 63.105],
  ["M9", 270.263, 66.705],
  ["M9", 270.263, 70.305],
  ["M9", 270.263, 105.905],
  ["M9", 270.263, 109.505],
  ["M9", 270.263, 113.105],
  ["M9", 270.263, 116.705],
  ["M9", 270.263, 120.305],
  ["M9", 270.263, 155.905],
  ["M9", 270.263, 159.505],
  ["M9", 270.263, 163.105],
  ["M9", 270.263, 166.705],
  ["M9", 270.263, 170.305],
  ["M9", 270.263, 205.905],
  ["M9", 270.263, 209.505],
  ["M9", 270.263, 213.105],
  ["M9", 270.263, 216.705],
  ["M9", 270.263, 220.305],
  ["M9", 270.263, 255.905],
  ["M9", 270.263, 259.505],
  ["M9", 270.263, 263.105],
  ["M9", 270.263, 266.705],
  ["M9", 270.263, 270.305],
  ["M9", 320.263, 5.905],
  ["M9", 320.263, 9.505],
  ["M9", 320.263, 13.105],
  ["M9", 320.263, 16.705],
  ["M9", 320.263, 20.305],
  ["M9", 320.263, 55.905],
  ["M9", 320.263, 59.505],
  ["M9", 320.263, 63.105],
  ["M9", 320.263, 66.705],
  ["M9", 320.263, 70.305],
  ["M9", 320.263, 105.905],
  ["M9", 320.263, 109.505],
  ["M9", 320.263, 113.105],
  ["M9", 320.263, 116.705],
  ["M9", 320.263, 120.305],
  ["M9", 320.263, 155.905],
  ["M9", 320.263, 159.505],
  ["M9", 320.263, 163.105],
  ["M9", 320.263, 166.705],
  ["M9", 320.263, 170.305],
  ["M9", 320.263, 205.905],
  ["M9", 320.263, 209.505],
  ["M9", 320.263, 213.105],
  ["M9", 320.263, 216.705],
  ["M9", 320.263, 220.305],
  ["M9", 320.263, 255.905],
  ["M9", 320.263, 259.505],
  ["M9", 320.263, 263.105],
  ["M9", 320.263, 266.705],
  ["M9", 320.263, 270.305]
]
sources.VSS = [
  ["M9", 45.263, 30.905],
  ["M9", 45.263, 34.505],
  ["M9", 45.263, 38.105],
  ["M9", 45.263, 41.705],
  ["M9", 45.263, 45.305],
  ["M9", 45.263, 80.905],
  ["M9", 45.263, 84.505],
  ["M9", 45.263, 88.105],
  ["M9", 45.263, 91.705],
  ["M9", 45.263, 95.305],
  ["M9", 45.263, 130.905],
  ["M9", 45.263, 134.505],
  ["M9", 45.263, 138.105],
  ["M9", 45.263, 141.705],
  ["M9", 45.263, 145.305],
  ["M9", 45.263, 180.905],
  ["M9", 45.263, 184.505],
  ["M9", 45.263, 188.105],
  ["M9", 45.263, 191.705],
  ["M9", 45.263, 195.305],
  ["M9", 45.263, 230.905],
  ["M9", 45.263, 234.505],
  ["M9", 45.263, 238.105],
  ["M9", 45.263, 241.705],
  ["M9", 45.263, 245.305],
  ["M9", 95.263, 30.905],
  ["M9", 95.263, 34.505],
  ["M9", 95.263, 38.105],
  ["M9", 95.263, 41.705],
  ["M9", 95.263, 45.305],
  ["M9", 95.263, 80.905],
  ["M9", 95.263, 84.505],
  ["M9", 95.263, 88.105],
  ["M9", 95.263, 91.705],
  ["M9", 95.263, 95.305],
  ["M9", 95.263, 130.905],
  ["M9", 95.263, 134.505],
  ["M9", 95.263, 138.105],
  ["M9", 95.263, 141.705],
  ["M9", 95.263, 145.305],
  ["M9", 95.263, 180.905],
  ["M9", 95.263, 184.505],
  ["M9", 95.263, 188.105],
  ["M9", 95.263, 191.705],
  ["M9", 95.263, 195.305],
  ["M9", 95.263, 230.905],
  ["M9", 95.263, 234.505],
  ["M9", 95.263, 238.105],
  ["M9", 95.263, 241.705],
  ["M9", 95.263, 245.305],
  ["M9", 145.263, 30.905],
  ["M9", 145.263, 34.505],
  ["M9", 145.263, 38.105],
  ["M9", 145.263, 41.705],
  ["M9", 145.263, 45.305],
  ["M9", 145.263, 80.905],
  ["M9", 145.263, 84.505],
  ["M9", 145.263, 88.105],
  ["M9", 145.263, 91.705],
  ["M9", 145.263, 95.305],
  ["M9", 145.263, 130.905],
  ["M9", 145.263, 134.505],
  ["M9", 145.263, 138.105],
  ["M9", 145.263, 141.705],
  ["M9", 145.263, 145.305],
  ["M9", 145.263, 180.905],
  ["M9", 145.263, 184.505],
  ["M9", 145.263, 188.105],
  ["M9", 145.263, 191.705],
  ["M9", 145.263, 195.305],
  ["M9", 145.263, 230.905],
  ["M9", 145.263, 234.505],
  ["M9", 145.263, 238.105],
  ["M9", 145.263, 241.705],
  ["M9", 145.263, 245.305],
  ["M9", 195.263, 30.905],
  ["M9", 195.263, 34.505],
  ["M9", 195.263, 38.105],
  ["M9", 195.263, 41.705],
  ["M9", 195.263, 45.305],
  ["M9", 195.263, 80.905],
  ["M9", 195.263, 84.505],
  ["M9", 195.263, 88.105],
  ["M9", 195.263, 91.705],
  ["M9", 195.263, 95.305],
  ["M9", 195.263, 130.905],
  ["M9", 195.263, 134.505],
  ["M9", 195.263, 138.105],
  ["M9", 195.263, 141.705],
  ["M9", 195.263, 145.305],
  ["M9", 195.263, 180.905],
  ["M9", 195.263, 184.505],
  ["M9", 195.263, 188.105],
  ["M9", 195.263, 191.705],
  ["M9", 195.263, 195.305],
  ["M9", 195.263, 230.905],
  ["M9", 195.263, 234.505],
  ["M9", 195.263, 238.105],
  ["M9", 195.263, 241.705],
  ["M9", 195.263, 245.305],
  ["M9", 245.263, 30.905],
  ["M9", 245.263, 34.505],
  ["M9", 245.263, 38.105],
  ["M9", 245.263, 41.705],
  ["M9", 245.263, 45.305],
  ["M9", 245.263, 80.905],
  ["M9", 245.263, 84.505],
  ["M9", 245.263, 88.105],
  ["M9", 245.263, 91.705],
  ["M9", 245.263, 95.305],
  ["M9", 245.263, 130.905],
  ["M9", 245.263, 134.505],
  ["M9", 245.263, 138.105],
  ["M9", 245.263, 141.705],
  ["M9", 245.263, 145.305],
  ["M9", 245.263, 180.905],
  ["M9", 245.263, 184.505],
  ["M9", 245.263, 188.105],
  ["M9", 245.263, 191.705],
  ["M9", 245.263, 195.305],
  ["M9", 245.263, 230.905],
  ["M9", 245.263, 234.505],
  ["M9", 245.263, 238.105],
  ["M9", 245.263, 241.705],
  ["M9", 245.263, 245.305],
  ["M9", 295.263, 30.905],
  ["M9", 295.263, 34.505],
  ["M9", 295.263, 38.105],
  ["M9", 295.263, 41.705],
  ["M9", 295.263, 45.305],
  ["M9", 295.263, 80.905],
  ["M9", 295.263, 84.505],
  ["M9", 295.263, 88.105],
  ["M9", 295.263, 91.705],
  ["M9", 295.263, 95.305],
  ["M9", 295.263, 130.905],
  ["M9", 295.263, 134.505],
  ["M9", 295.263, 138.105],
  ["M9", 295.263, 141.705],
  ["M9", 295.263, 145.305],
  ["M9", 295.263, 180.905],
  ["M9", 295.263, 184.505],
  ["M9", 295.263, 188.105],
  ["M9", 295.263, 191.705],
  ["M9", 295.263, 195.305],
  ["M9", 295.263, 230.905],
  ["M9", 295.263, 234.505],
  ["M9", 295.263, 238.105],
  ["M9", 295.263, 241.705],
  ["M9", 295.263, 245.305],
  ["M9", 345.263, 30.905],
  ["M9", 345.263, 34.505],
  ["M9", 345.263, 38.105],
  ["M9", 345.263, 41.705],
  ["M9", 345.263, 45.305],
  ["M9", 345.263, 80.905],
  ["M9", 345.263, 84.505],
  ["M9", 345.263, 88.105],
  ["M9", 345.263, 91.705],
  ["M9", 345.263, 95.305],
  ["M9", 345.263, 130.905],
  ["M9", 345.263, 134.505],
  ["M9", 345.263, 138.105],
  ["M9", 345.263, 141.705],
  ["M9", 345.263, 145.305],
  ["M9", 345.263, 180.905],
  ["M9", 345.263, 184.505],
  ["M9", 345.263, 188.105],
  ["M9", 345.263, 191.705],
  ["M9", 345.263, 195.305],
  ["M9", 345.263, 230.905],
  ["M9", 345.263, 234.505],
  ["M9", 345.263, 238.105],
  ["M9", 345.263, 241.705],
  ["M9", 345.263, 245.305]
]

# OWN DECKS
# The flow's deck for the kit leaves gaps under 18 nm on M1 to M3 out of its spacing rules
# where they touch a short edge, and sign-off reads it on a sample of the die's windows. This
# deck marks every gap under each metal's smallest spacing over the whole stream (items
# own/metal_gaps/M1.GAP to M7.GAP).
[decks]
own = ["signoff/rules/metal_gaps.drc"]
