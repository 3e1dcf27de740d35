# Field partition of the 2,048-interval derivative: the same interval tree without level-3 bank 1,
# hardened once and placed four times.
kind = "block"
kit = "asap7"

# 24,000 cells planned for the 4,096 build, and no more without bank 1; the ceiling is twice that,
# since synthesis settings alone move the count by half
cells = 48000

[limits]
# 3% of 0.70 V per rail at 1.25 times the peak workload's power, shared between the levels:
# the partition keeps 0.5% of it, which is 0.4% at the workload's own power (static drop scales with current)
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# per instance, at one access per cycle
macro_mw.fakeram7_64x256 = 2.2
macro_mw.fakeram_256x128 = 2.6

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The outline is fixed at RTL freeze: a 119.88 um square die (118.80 um core) sized for 53% utilization
# of the routed partition. Both bounds hold it, since all four instances and the top's floorplan rest on it.
[[goal]]
figure = "die_area_um2"
min = 14370.5
max = 14372.0
