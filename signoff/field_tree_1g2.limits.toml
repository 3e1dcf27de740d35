# Field partition of the 1.20 GHz speed grade: the 4,096-interval tree of the same RTL,
# hardened once for a 0.833 ns core clock and placed four times.
kind = "block"
kit = "asap7"

# 24,000 cells planned; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 48000

[limits]
# 3% of 0.70 V per rail at 1.25 times the peak workload's power, shared between the levels:
# the partition keeps 0.5% of it, which is 0.4% at the workload's own power (static drop scales with current)
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# per instance, at one access per cycle: the 1.06 GHz figures (2.2 and 2.6 mW) times 1.20/1.06, rounded up
macro_mw.fakeram7_64x256 = 2.50
macro_mw.fakeram_256x128 = 2.95

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The outline is the 4,096 partition's, fixed at RTL freeze: a 142.02 um square die (140.94 um core).
# The grade changes no RTL, and the top's floorplan, grid and bump offsets rest on this outline.
[[goal]]
figure = "die_area_um2"
min = 20169.0
max = 20170.5
