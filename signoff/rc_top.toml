include = ["signoff/rc_top.limits.toml", "signoff/rc_top_flow.toml"]
design = "designs/rc_top.json"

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
