include = ["signoff/rc_bank.limits.toml", "signoff/rc_bank_flow.toml"]
design = "designs/rc_bank.json"

[vars]
variant = "base"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]
