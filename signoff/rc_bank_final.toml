include = ["signoff/rc_bank.limits.toml", "signoff/rc_bank_final_flow.toml"]
design = "designs/rc_bank_final.json"

[vars]
variant = "final"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

# COVERAGE
# Both exclusions are bank behaviour that the top never calls for, and the bank is reached
# only through the top's bench.
[[coverage.exclude]]
module = "rc_bank_scan"
text = ["if (start) begin"]
reason = "The top sends upd_valid only with a prefix, group or flush command and only once the readies are up after the sweep, so the immediate upd_done for command 2'b11 or for an update during the sweep has no cause at the top."

[[coverage.exclude]]
module = "rc_bank_scan"
text = ["if (~|waiting_q) begin"]
reason = "An entry of the drain set is never still open when the scan finishes at the top. No configuration access can stall the walker while an update is active, so the at most 88 outstanding walks return well inside the 768 cycles of the shortest scan, and their fills take issue slots ahead of the scan. The pipeline model reaches the case with one and two sets."
