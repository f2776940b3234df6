kind = "block"
kit = "asap7"
cells = 50000                  # twice the final revision's estimate of 25,000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# POWER
[limits]
ir_drop_pct = 0.5              # the partition's share of 3%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# OUTLINE
# Frozen at RTL freeze: 108 x 131 um, 54% of the area outside the macros with the final revision.
[[goal]]
figure = "die_area_um2"
max = 14148
