# The bank's views come from its own placed run; CI points bank_views at views written from
# the globally placed bank.
[vars]
bank_views = "build/rc_bank/views"

# FILES
# The placed database stands in for the routed one until the flow routes the top.
[files]
synth = "build/synth/rc_top.v"
odb = "build/rc_top/4_place.odb"
gds = "build/rc_top/6_final.gds"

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
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains, through the banks' own, after global placement"
