# The 1.20 GHz speed grade of the 4,096 partition. It takes the 4,096 partition's settings and hooks, with its own
# build folder and constraints, and differs in the settings below.
FIELD_GRADE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FIELD_BUILD ?= $(abspath $(FIELD_GRADE_FLOW_DIR)/../..)/build/field_tree_1g2
include $(FIELD_GRADE_FLOW_DIR)/../field_tree/config.mk

# the grade's constraints wrap the shared ones, which they find from the project root
export PROJECT_ROOT
export SDC_FILE = $(PROJECT_ROOT)/constraints/field_tree_1g2/field_tree.sdc
