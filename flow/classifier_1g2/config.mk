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

# the routed ECO's setup step takes out hold buffers as in release 1.5, swaps no thresholds and keeps the moved
# clock leaf's cell
export ECO_SETUP_HOLD_CELLS =
export ECO_SLVT_SWAP_SLACK =
export ECO_LONE_LEAF_TWIN =

# repair after the tree
# At 0.833 ns the first repair starts with the top's scan outputs 374 ps short, takes fewer steps and ends 86 ps
# short with the write word, the partitions' configuration inputs and the key input still failing. A second pass
# from there ended 21 ps short, on the scan outputs alone (tr-00).
export TOP_REPAIR_PASSES = 2

# scan ports
# The top's own chains run in strips west to east, and about 1,180 of its 4,530 flops stand in the west strip
# (the ring, the key input and the payload's first stage), so its first five chains end there. Their ports go
# to the west strip's south edge, where the 4,096 top routes them across the die to the east strip: at 0.833 ns
# chain 83's end missed the one-period bound on scan outputs by 3 ps (tr-01).
export TOP_WEST_SCAN_CHAINS = 5

# threshold swaps
# The write word's check bits are a 14-stage XOR tree from the copy registers, which sit behind the command
# core's clock gate and are clocked late. After two passes of repair, endpoints under 10 ps take SLVT cells on
# their worst paths, which keep the footprint: 51 cells took the trial's -41.8 ps to +1.4 ps (tr-02).
export SLVT_SWAP_ROUNDS = 5
export SLVT_SWAP_SLACK = 10

# partition clocks
# In tr-06 the partitions' flops arrived 8 to 18 ps ahead of the top's at SS by sign-off's parasitics, and the
# block's flops spread over 37.7 / 35.3 ps at SS / FF. The routed ECO keeps the tree builder's LVT leaf buffers
# (the 4,096 top takes them to SLVT to clock its partitions earlier) and balances each partition to the top's
# registers: the two western partitions on their LVT leaves, the two eastern ones, which the tree clocks about
# 9 ps earlier, through an SLVT delay buffer at the clock pin, on an SLVT leaf.
export ECO_PARTITION_CLOCK_KEEP = 1
export ECO_PARTITION_CLOCK = u_field_0:L u_field_1:L u_field_2:+BUFx3_ASAP7_75t_SL,SL u_field_3:+BUFx3_ASAP7_75t_SL,SL
