# FILES
[files]
synth = "build/synth/rc_bank.v"
odb = "build/rc_bank/6_final.odb"
gds = "build/rc_bank/6_final.gds"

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
reason = "the flow swaps every flop for a scan flop and stitches the chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req_hash"]
reason = "The flow hash is read only by the final revision's member selection. The base revision keeps the pins so that the final revision changes no pin."

# OWN DECKS
# The flow's deck for the kit leaves gaps under 18 nm on M1 to M3 out of its spacing rules
# where they touch a short edge, and sign-off reads it on a sample of the die's windows. This
# deck marks every gap under each metal's smallest spacing over the whole stream (items
# own/metal_gaps/M1.GAP to M7.GAP).
[decks]
own = ["signoff/rules/metal_gaps.drc"]
