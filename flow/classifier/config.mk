export DESIGN_NAME = classifier
export DESIGN_NICKNAME = classifier
export PLATFORM = asap7

export PROJECT_ROOT ?= $(abspath $(DESIGN_DIR)/../..)
export CLASSIFIER_FLOW = $(PROJECT_ROOT)/flow/classifier
export CLASSIFIER_BUILD ?= $(PROJECT_ROOT)/build/classifier

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(CLASSIFIER_BUILD)/synth/classifier.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/classifier/flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

# partition and rule memory views
export FIELD_TREE_VIEWS ?= $(PROJECT_ROOT)/build/field_tree/views
export FIELD_TREE_LEF ?= $(FIELD_TREE_VIEWS)/field_tree.lef
# the partition is untimed until its Liberty exists
export FIELD_TREE_SLOW_LIB ?= $(wildcard $(FIELD_TREE_VIEWS)/field_tree_slow.lib)
export FIELD_TREE_FAST_LIB ?= $(wildcard $(FIELD_TREE_VIEWS)/field_tree_fast.lib)
export RULE_MEMORY_LIB ?= $(PROJECT_ROOT)/build/views/fakeram7_256x256.lib

export ADDITIONAL_LEFS = $(FIELD_TREE_LEF) $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(FIELD_TREE_SLOW_LIB) $(RULE_MEMORY_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FIELD_TREE_SLOW_LIB) $(RULE_MEMORY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FIELD_TREE_FAST_LIB) $(RULE_MEMORY_LIB)

# floorplan
# the die follows the partition's abstract: scripts/top_outline.py writes DIE_AREA and CORE_AREA
export WEST_STRIP_WIDTH = 30.0
export EAST_STRIP_WIDTH = 100.02
export PARTITION_CHANNEL = 10.0
# room under and over the partitions for the routes from their scan pins to the south edge
export PARTITION_MARGIN = 2.16
include $(CLASSIFIER_BUILD)/outline/outline.mk
export RULE_MACRO_GAP = 5.0
export PAYLOAD_COLUMN_WIDTH = 4.0
export MACRO_PLACEMENT_TCL = $(CLASSIFIER_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(CLASSIFIER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(CLASSIFIER_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(CLASSIFIER_FLOW)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power grid and bumps
# bump centres at (25 + 50i, 25 + 50j) um; a pad's own net is VDD where i + j is even
export BUMP_PITCH = 50.0
export BUMP_PAD_SIZE = 16.0
# M9 is at most 2.0 um wide anywhere, so a pad is five upright stripes in its footprint, joined by bars
# along its top and bottom edges, with slots of 1.5 um between them
export BUMP_PAD_STRIPES = 5
export BUMP_PAD_STRIPE_WIDTH = 2.0
# M6 and M7 pairs, signal tracks between them; 0.544 um is the widest strap that the layers' width table allows
export M6_STRAP_WIDTH = 0.544
export M6_STRAP_SPACING = 0.48
export M6_PAIR_PITCH = 4.8
export M7_STRAP_WIDTH = 0.544
export M7_STRAP_SPACING = 0.48
export M7_PAIR_PITCH = 4.8
# eight M8 pairs between each two bump rows at the layer's widest strap, two straps of each net under a pad;
# straps of 1 um and wider need 1 um between them
export M8_STRAP_WIDTH = 2.0
export M8_STRAP_SPACING = 1.0
export M8_PAIR_PITCH = 6.25
export M8_PAIR_OFFSET = 4.0
# four M9 pairs at the layer's widest strap in each 34 um gap between pad columns, 1.75 um from the pads;
# an offset is the centre line of a pair's VDD strap, as for M8
# The grid generator silently drops a strap within 1.75 um of another pair's strap, so five pairs do not fit
# and the four stand 3.5 um apart.
export M9_STRAP_WIDTH = 2.0
export M9_STRAP_SPACING = 1.0
export M9_PAIR_OFFSETS = 35.75 44.25 52.75 61.25
export BUMP_PADS ?= $(CLASSIFIER_BUILD)/bumps/pads.csv
export PDN_TCL = $(CLASSIFIER_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CLASSIFIER_FLOW)/bumps.tcl

# placement
export PLACE_DENSITY = 0.55
export SLEW_MARGIN = 10
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(CLASSIFIER_FLOW)/rc.tcl

# scan: chains 80 to 99 are the top's own, 0 to 79 pass through the partitions
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLASSIFIER_FLOW)/scan_stitch.tcl
export TOP_SCAN_CHAINS = 20
export TOP_SCAN_FIRST_CHAIN = 80
export TOP_SCAN_CHAIN_LIMIT = 300

# spare cells: placed by the clock-tree hook once the tree is built, then locked
export SPARE_PLAN = $(CLASSIFIER_BUILD)/spares/plan.csv
export SPARE_PLACE_TCL = $(PROJECT_ROOT)/scripts/spare_place.tcl

# clock tree and repair
# The rule memories come off the clock net for the tree and go onto its leaf nets afterwards. The partitions
# stay on the tree builder's macro tree, which allows for their clock pin latency from their Liberty.
export PRE_CTS_TCL = $(CLASSIFIER_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CLASSIFIER_FLOW)/post_cts.tcl
# The trunk from the clock port on the west edge to the east strip crosses the 424 um die. In BUFx12f at 80 um it
# took ten stages to the east strip's clock gates and the registers alone needed 12 to 14 levels; BUFx16f at
# 150 um takes it in three, and the registers need 10 or 11 (rec-01). At 100 um the whole tree came out at 14
# levels with 8,534 hold buffers.
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -distance_between_buffers 150 -max_skew 20 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read the worst hold, a scan hop between two leaves of the payload stage-2 column, at the flow's own
# margin of 10 ps; 13 ps keeps release 1.2's +11.4 ps at sign-off. Flat timing still read one scan hop of the
# delay line at +10.97 ps, so the routed layout's ECO takes the endpoints under 15 ps on the extracted wires.
export HOLD_SLACK_MARGIN = 13
export ECO_HOLD_MARGIN = 15
# The key and payload inputs are repaired from the core clock's mean arrival once the tree is built, which is all
# that func and shift check since shift mode cut hold between the clocks. The 20 ps lead of releases 1.0 to 1.5
# took about 2,000 more hold buffers than the derivative's repair from the mean arrival, and its routed delay cell
# on key_in_valid held flat setup at +62.0 ps.
export KEY_PAYLOAD_HOLD_LEAD = 0
# the kit's largest delay cell for hold repair before routing (post_cts.tcl, global_route.tcl), as in the derivative
# top; a trial of release 1.4 without the lead and without the delay cell moved the repair to global route and took
# 7,946 hold buffers
export HOLD_DELAY_CELLS = HB4xp67_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 5

# routing: signals up to M7, M8 and M9 carry power only
export PRE_GLOBAL_ROUTE_TCL = $(CLASSIFIER_FLOW)/global_route.tcl

# ECO after routing
# Sign-off's extraction read the two worst wires of top-12 at 329 and 320 ps where this flow's read 243 and
# 249 ps, so the ECO reroutes every wire over 220 ps here, which is about 0.30 ns in sign-off's terms.
export ECO_SLEW_LIMIT = 220
# and takes a hold buffer off each endpoint within 20 ps of setup at SS whose hold at every corner is over 30 ps,
# twice the hold it must keep
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_KEEP = 15
# With the inputs repaired from the mean arrival, sign-off read setup at +59.7 ps on key_in_valid into the key
# buffer's rows, with 102 ps of hold cells (HB2xp67 and BUFx2) on the valid's stem and an HB1xp67 ahead of row 0's
# enable, while hold at FF on those rows stood at +41 ps and over. The setup step therefore reads every endpoint
# within 70 ps, and may take out delay cells too, wherever the cell's output keeps 25 ps of hold without it. With
# 20 ps the HB1xp67 came out and flat timing read row 0's hold at +14.4 ps, since the flat block's mean arrival
# differs from the top's.
export ECO_SETUP_HOLD_CELLS = BUF* HB*
export ECO_SETUP_HOLD_MARGIN = 70
export ECO_SETUP_HOLD_KEEP = 25
# Flat timing then read the write word's check bits from the copy registers at +60.2 ps (the flow's own +50.7),
# where release 1.5 had +65.0, and row 0 of the key buffer stays near +59 ps. The paths under 75 ps by the flow's
# extraction take SLVT cells.
export ECO_SLVT_SWAP_SLACK = 75
# The lone leaf that the ECO takes onto a nearer driver clocks u_delay.data[8][20], which came out as the top's
# latest flop at both corners (395.5 ps at SS, 255.1 ps at FF), and the block's flops spread over 27.2 ps at FF
# against 27 with the partitions' earliest at 227.9 ps. The moved leaf takes its SLVT twin as well.
export ECO_LONE_LEAF_TWIN = 1

# GDS: the partition's own layout is merged in; the fakeram macros have an abstract only
export FIELD_TREE_GDS ?= $(PROJECT_ROOT)/build/field_tree/final/field_tree.gds
export ADDITIONAL_GDS = $(FIELD_TREE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
