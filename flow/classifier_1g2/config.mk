# The 1.20 GHz speed grade of the 4,096 top, around four of the grade's partitions. It takes the 4,096 top's
# settings and hooks, with its own build folder, constraints and partition views, and differs in the settings
# below.
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CLASSIFIER_BUILD ?= $(PROJECT_ROOT)/build/classifier_1g2
export FIELD_TREE_VIEWS ?= $(PROJECT_ROOT)/build/field_tree_1g2/views
export FIELD_TREE_GDS ?= $(PROJECT_ROOT)/build/field_tree_1g2/final/field_tree.gds
include $(PROJECT_ROOT)/flow/classifier/config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/classifier_1g2/flow.sdc

# hold
# The key and payload inputs are repaired from the core clock's mean arrival once the tree is built, with the
# kit's delay cell, as in the derivative top.
export KEY_PAYLOAD_HOLD_LEAD = 0
export HOLD_DELAY_CELLS = HB4xp67_ASAP7_75t_R
