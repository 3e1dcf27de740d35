# Top level of the 1.20 GHz speed grade: key input, rule table, action output, register ring,
# memory BIST control and the payload stages, around four partitions of the grade.
kind = "block"
kit = "asap7"

# 17,000 cells of its own planned; the ceiling is twice that
cells = 34000

[limits]
# 3% of 0.70 V per rail at 1.25 times the peak workload's power, shared between the levels:
# the top keeps 2.5% of it, which is 2.0% at the workload's own power (static drop scales with current)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# per instance, at one access per cycle: the 1.06 GHz figure (4.8 mW) times 1.20/1.06, rounded up
macro_mw.fakeram7_256x256 = 5.44

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets stay in ns: the neighbours' delays do not shrink with this block's clock.
# key in, west edge
[[timing.port]]
name = ["key_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]

# action out, east edge
[[timing.port]]
name = ["act_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.425]

# receive payload bus, far neighbors on both sides
[[timing.port]]
name = ["pay_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pay_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.470]

# register ring, north edge
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "bist"]
output_ns = [0.0, 2.0]

# scan shift: every port against the 10 ns shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 21

[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "lookup_rate_gps"
value = "bench_lookups_per_cycle / period_clk_ns"
min = 1.20
