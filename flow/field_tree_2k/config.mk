# The derivative partition (2,048 leaf intervals, no level-3 bank 1). It takes the hooks of the 4,096 partition
# from flow/field_tree and differs in its outline and its macro placement.
FIELD_2K_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FIELD_2K_FLOW_DIR)/../..)
FIELD_FLOW_DIR := $(PROJECT_ROOT)/flow/field_tree
FIELD_BUILD ?= $(PROJECT_ROOT)/build/field_tree_2k

export DESIGN_NAME = field_tree
export DESIGN_NICKNAME = field_tree
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(FIELD_BUILD)/synth/field_tree.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/field_tree/field_tree.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# corners: repair at SS for setup and at FF for hold, each with the macros' zero-power views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/build/views/fakeram7_64x256.lib \
                         $(PROJECT_ROOT)/build/views/fakeram_256x128.lib

# floorplan
# core sized for 53% of the routed partition: synthesis gave 2,150 um2 of cells, grown 1.44 times as in the routed
# 4,096 partition, and 4,365 um2 of macros, so sqrt(7460 / 0.53) = 118.6 um, which is 2200 sites by 440 rows;
# the routed partition holds 7,477 um2, 53.0%
export DIE_AREA = 0 0 119.88 119.88
export CORE_AREA = 0.54 0.54 119.34 119.34
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_CONSTRAINTS = $(FIELD_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FIELD_FLOW_DIR)/floorplan.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(FIELD_2K_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
# level 3 is one pair, the two slices of bank 0
export FIELD_LEVEL3_PAIRS = 1

# taps and power grid
export TAPCELL_TCL = $(FIELD_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FIELD_FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FIELD_FLOW_DIR)/scan_stitch.tcl
export FIELD_SCAN_CHAINS = 20
export FIELD_SCAN_CHAIN_LIMIT = 300

# spare cells: placed by the clock-tree hook once the tree is built, then locked
export SPARE_PLAN = $(FIELD_BUILD)/spares/plan.csv
export SPARE_PLACE_TCL = $(PROJECT_ROOT)/scripts/spare_place.tcl

# clock tree and repair
# the macros' clock pins come off the clock net for the tree and are fed afterwards by buffers of their own at
# the leaf level, so they are clocked with the registers and not ahead of them by a macro tree of their own
export LAYER_PARASITICS_FILE = $(FIELD_FLOW_DIR)/rc.tcl
export PRE_CTS_TCL = $(FIELD_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FIELD_FLOW_DIR)/post_cts.tcl
export FIELD_TREE_SDC = $(SDC_FILE)
# the clock gates' trunk in BUFx16f, 100 um between its cells, as in the 4,096 partition
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 100 -max_skew 20 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
# hold is repaired to 20 ps, because routing took 5 ps of the earlier 10 ps margin and the top's flat timing
# takes another 4 to 6 ps inside the partition
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 5
# the derivative's memories sit nearer their taps, and through BUFx12f they were clocked up to 3.3 ps ahead of
# the flops' mean at SS (2.4 ps at FF), against the budget of 0 to 70 ps after it; BUFx4f puts them about 10 ps
# later
export FIELD_MACRO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export FIELD_REPAIR_SETUP_MARGIN = 45
export FIELD_REPAIR_HOLD_MARGIN = 22

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FIELD_FLOW_DIR)/global_route.tcl
