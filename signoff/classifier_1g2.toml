include = ["signoff/classifier_1g2.limits.toml", "signoff/classifier_1g2_bumps.toml"]
design = "designs/classifier_1g2.json"
patience = 3

[files]
synth = "build/classifier_1g2/synth/classifier.v"
def = "build/classifier_1g2/final/classifier.def"
gds = "build/classifier_1g2/final/classifier.gds"

[[mode]]
name = "func"
sdc = ["constraints/classifier_1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/classifier_1g2/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/classifier_1g2/bist.sdc"]

[[macro]]
name = "field_tree"
lef = "build/field_tree_1g2/views/field_tree.lef"
gds = "build/field_tree_1g2/final/field_tree.gds"
report = "build/signoff/field_tree_1g2/report.json"
lib = { slow = "build/field_tree_1g2/views/field_tree_slow.lib", typical = "build/field_tree_1g2/views/field_tree_typical.lib", fast = "build/field_tree_1g2/views/field_tree_fast.lib" }

[[macro]]
name = "fakeram7_256x256"
lib = "build/views/fakeram7_256x256.lib"
model = ["model/macros/fakeram7_256x256.v"]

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

[[allow]]
what = "unread_input"
names = ["key_in_data[120]", "key_in_data[121]", "key_in_data[122]", "key_in_data[123]", "key_in_data[124]", "key_in_data[125]", "key_in_data[126]", "key_in_data[127]"]
reason = "key bits 127:120 are reserved and ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1"]
reason = "core reset, synchronized by two flops and applied synchronously"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_stage1"]
reason = "ring reset, synchronized by two flops and applied synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_command.acknowledge"]
reason = "the four-phase request and acknowledge between the ring and the core"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_table", "u_ring.staged_level", "u_ring.staged_index", "u_ring.staged_inject", "u_ring.g_data[*].word", "u_ring.command_code"]
to = ["u_command.copy_table", "u_command.copy_level", "u_command.copy_index", "u_command.copy_inject", "u_command.copy_data", "u_command.copy_command"]
reason = "staging and command are held from the request until the acknowledge, and the core copies them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_command.snapshot"]
to = ["u_ring.core_state"]
reason = "the snapshot is held while the acknowledge is high, and the ring takes it on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs move only in shift; in the functional and BIST modes scan_en is 0 and every flop takes its D input"

# committed abstract, equal to a rebuild; the top's Liberty (4.2 MB a corner) is built only
[[rebuilt]]
committed = "views/classifier_1g2/classifier.lef"
built = "build/release_views/classifier_1g2/classifier.lef"
