kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pb_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORTS
[[timing.port]]
name = ["lu0_*", "lu1_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
load_ff = 20

[[timing.port]]
name = ["pbw_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# POWER
[limits]
ir_drop_pct = 2.5              # the top's share of 3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 6.0, fakeram_256x64 = 3.0 }

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_cycle"         # both ports on different banks
min = 2.0

[[goal]]
figure = "bench_lookups_per_cycle_random"  # random keys, above the ports' 1.983
min = 1.99

[[goal]]
figure = "bench_hit_latency_max"           # uncontended hits
max = 10

[[goal]]
figure = "bench_walks_per_cycle"
min = 0.5

# OUTLINE
# Frozen at RTL freeze: 365.5 x 276.2 um, sized for the final revision at 54% bank utilization.
[[goal]]
figure = "die_area_um2"
max = 100962
