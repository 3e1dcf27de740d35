FIELD_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FIELD_FLOW_DIR)/../..)
FIELD_BUILD ?= $(PROJECT_ROOT)/build/field_tree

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
# core sized for 53% of the routed partition: cells, taps and macros came to 10,450 to 10,600 um2 after global
# route on 140.4 and 140.94 um cores, and sqrt(10520 / 0.53) = 140.9 um, which is 2610 sites by 522 rows;
# the routed partition holds 10,449 um2, 52.6%
export DIE_AREA = 0 0 142.02 142.02
export CORE_AREA = 0.54 0.54 141.48 141.48
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_CONSTRAINTS = $(FIELD_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FIELD_FLOW_DIR)/floorplan.tcl

# macro placement
export MACRO_PLACEMENT_TCL = $(FIELD_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2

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
# The latest flops sit behind the clock gates, which stand near the clock port and fan out over the whole
# partition, so the way from the port to the gates sets the tree's depth. BUFx16f on that trunk and 100 um
# between its cells take it in two stages where 60 um and BUFx12f took three or four.
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 100 -max_skew 20 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
# The margins of placement's own estimates stay as they were, since the tree is built on that placement. The
# repair after the tree and at global route aims at 45 ps of setup, where sign-off read about 12 ps more than
# the flow's last report, and at 22 ps of hold, of which routing takes about 5 and the top's flat timing another
# 4 to 6 inside the partition.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 5
export FIELD_REPAIR_SETUP_MARGIN = 45
export FIELD_REPAIR_HOLD_MARGIN = 22

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FIELD_FLOW_DIR)/global_route.tcl
