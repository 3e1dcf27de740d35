rec-01: trial of the 4,096 top's tree with spare cells, the recovered partition view and the mean-based delay buffers
=====================================================================================================================

The trial was run in a scratch build folder before the top was laid out again. The 4,096 top was placed anew with this release's flow, in which the spare cells are placed once the tree is built, on a recovered partition view from an earlier layout of this pass (7 levels, its clock-tree path under release 1.0's at every entry at SS and 1.9 to 2.3 ps under at FF). Each partition's delay buffer was set by the mean of its flops, and the layout was taken through global routing's hold repair. On the same placement the tree was then built again with the partitions' clock pins off the tree, so that it drove the top's registers alone. The figures are the tree builder's report at SS (its own estimate, on placement parasitics), the partition clock hook's estimate of the top flops' mean late arrival, and the hold buffers that the tree's repair and global routing's repair inserted. Nothing of the trial ships.

.. list-table:: The 4,096 top on the trial placement
   :header-rows: 1

   * - Tree settings
     - Partition pins
     - ``clk`` levels
     - ``clk`` latency (ps)
     - ``ring_clk`` levels
     - Top flops' mean (ps)
     - Hold buffers, tree + global route
   * - release 1.2's (BUFx12f, 80 um)
     - on the tree
     - 14
     - 226.5 to 452.4
     - 14
     - 469.0
     - 5,473 + 1,151 = 6,624
   * - BUFx16f on the trunk, 150 um
     - on the tree
     - 12
     - 191.3 to 421.5
     - 9
     - 437.7
     - 5,572 + 800 = 6,372
   * - release 1.2's
     - off
     - 12
     - 401.6 to 410.1
     - 14
     -
     -
   * - BUFx16f on the trunk, 150 um
     - off
     - 10
     - 394.4 to 403.8
     - 9
     -
     -

.. list-table:: The top's registers alone on other placements, release 1.2's settings
   :header-rows: 1

   * - Placement
     - Levels
     - Latency (ps)
   * - top-so4
     - 14
     - 478.6 to 486.5
   * - top-so4 with its spare cells taken out
     - 16
     - 453.3 to 462.5
   * - an earlier placement of this pass
     - 13
     - 400.1 to 405.9
   * - the same, BUFx16f on the trunk at 100 um and at 150 um
     - 11
     - 366.9 to 376.8 and 360.2 to 371.6

Cause
-----

The top's latest registers are those behind the east strip's clock gates, and the tree builder pads every other branch until it ends no earlier. Its register tree is therefore as deep as the trunk from the clock port on the west edge to those gates, across 340 um of die, plus the gates' own subtrees. With BUFx12f and BUFx8 at no more than 80 um apart the trunk took ten stages on the trial placement (from (28, 178) to the gate at (365, 187) um, the gated registers at 425 ps), and on top-so4's placement it wandered along the channel between the partitions, east to x = 325 um and back west to x = 176 um, in twelve stages. How many stages it takes changes from one placement to the next: taking the spare cells out of top-so4's placement made it two levels deeper, not shallower, and an earlier placement of this pass needed 13. Release 1.0's 12 levels were one such placement. BUFx16f on the trunk with 150 um between its cells takes it in three stages, and the registers alone need 10 or 11 levels on every placement tried.

What the trial shows
--------------------

With the trunk in BUFx16f, the top's tree is 12 levels against the target of 14 and the registers alone 10 against 12, with the spare cells in place. Global routing's hold repair ended at 6,372 hold buffers, under the target of 6,809 before the routed layout's ECO. Setup, the block's skew and power were not measured on the trial; they come from the top's sign-off run. The flow was changed to the BUFx16f trunk for both builds' tops.
