# FILES
[files]
synth = "build/final/synth/rc_bank.v"
odb = "build/final/rc_bank/6_final.odb"
gds = "build/final/rc_bank/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rc_bank_func.sdc", "constraints/scan_enable_flow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rc_bank_shift.sdc"]

# PORT BUDGETS
# The top owns 60% of the period on either side of every partition pin, the test pins too:
# the functional constraints leave scan_en free, so that shift paths get hold repair.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop, stitches the chains after global placement and stitches them again along the clock tree before hold repair"

# FROZEN BOUNDARY
# The final bank is synthesized and placed again inside the base's outline, so only what the
# top sees of it is compared: ports, pin shapes, pin order and outline.
[frozen]
start = "build/rc_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# OWN DECKS
# The flow's deck for the kit leaves gaps under 18 nm on M1 to M3 out of its spacing rules
# where they touch a short edge, and sign-off reads it on a sample of the die's windows. This
# deck marks every gap under each metal's smallest spacing over the whole stream (items
# own/metal_gaps/M1.GAP to M7.GAP).
[decks]
own = ["signoff/rules/metal_gaps.drc"]
