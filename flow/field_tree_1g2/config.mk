# The 1.20 GHz speed grade of the 4,096 partition. It takes the 4,096 partition's settings and hooks, with its own
# build folder and constraints, and differs in the settings below.
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FIELD_BUILD ?= $(PROJECT_ROOT)/build/field_tree_1g2
include $(PROJECT_ROOT)/flow/field_tree/config.mk

# the grade's constraints wrap the shared ones, which they find from the project root
export PROJECT_ROOT
export SDC_FILE = $(PROJECT_ROOT)/constraints/field_tree_1g2/field_tree.sdc

# repair after the tree and at global route
# At 45 ps the repair took the routed partition to 54.1%, over the floorplan check's 54.0% (tr-01): global route
# started 27 ps clear of failing and still chased 28 endpoints to 45 ps, for 0.4% in upsizing and buffers and 0.6%
# in hold buffers behind them. Sign-off read the 4,096 partition about 20 ps above the flow's last report, so the
# grade repairs setup to 25 ps, which leaves the routed partition at 53.8% (tr-04). The repair already prefers
# threshold swaps (7,033 of 10,356 cells it changed after the tree); a pass of swaps alone ahead of it left 33 ps
# instead of 37 ps after the tree and 53.9% routed.
export FIELD_REPAIR_SETUP_MARGIN = 25
