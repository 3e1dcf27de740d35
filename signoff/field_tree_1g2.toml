include = "signoff/field_tree_1g2.limits.toml"
design = "$field_design"
patience = 2

[files]
synth = "build/field_tree_1g2/synth/field_tree.v"
def = "build/field_tree_1g2/final/field_tree.def"
gds = "build/field_tree_1g2/final/field_tree.gds"

[[mode]]
name = "func"
sdc = ["constraints/field_tree_1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/field_tree_1g2/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/field_tree_1g2/bist.sdc"]

# every port is registered inside, and the partition keeps 40% of the period for its own side
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
lib = "build/views/fakeram7_64x256.lib"
model = ["model/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
lib = "build/views/fakeram_256x128.lib"
model = ["model/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
mode = "func"
# the peak: the workload run's stretch of back-to-back keys with no ring write pending, whose first and last
# clock edges the bench prints in ns (Plan, section Peak power window)
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# the top's rule memory, for the bench that tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"
lib = "build/views/fakeram7_256x256.lib"
model = ["model/macros/fakeram7_256x256.v"]

[vars]
# the design, whose bench names the instance that gives the partition's power; the comparison of the two
# 32-bit fields runs the power check again on a copy that names the other (make partition_power)
field_design = "designs/field_tree_1g2.json"

# committed views, equal to a rebuild
[[rebuilt]]
committed = "views/field_tree_1g2/field_tree.lef"
built = "build/release_views/field_tree_1g2/field_tree.lef"

[[rebuilt]]
committed = "views/field_tree_1g2/field_tree_*.lib"
built = "build/release_views/field_tree_1g2/field_tree_*.lib"
