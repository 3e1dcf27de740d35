top2k-01: the derivative top on the 4,096 top's hooks, and trials of the top's clock tree
========================================================================================

The derivative top was first laid out with every hook of the 4,096 top, on the partition of ft2k-01, with ``make classifier_views LEAF=2048``. The die follows from the partition's 119.88 um abstract (379.782 x 254.340 um), the partitions stand in the 2 x 2 grid with 10.008 um channels, 35 bumps fit the die, and 64 spare clusters were planned. The layout routed with no violation and met timing in the flow (setup +25.4 ps at SS in its final report).

The tree builder's report gave 13 levels (latency 199.0 to 424.7 ps, the lower figure a partition clock pin), and the partition delay buffers of release 1.1 acted on two partitions only::

  partition clock: u_field_0 flops 4.2 ps ahead of the top's flops (mean 442.1 ps)
  partition clock: u_field_2 flops 9.4 ps ahead of the top's flops (mean 442.1 ps)
  partition clock: u_field_2 delayed through BUFx4f_ASAP7_75t_SL, flops -6.5 ps ahead

The clock check, run on the flow's own parasitics with the partition's figures of ft2k-01, put the partitions' flops 0 to 10 ps ahead of the top's by their mean and the block's flops at 28.6 ps at SS.

Tree trials
-----------

The 4,096 top's tree was built again in a scratch folder on saved placed databases, each time with one input changed, and the derivative's tree likewise on its own placement. Release 1.0's top was rebuilt from its commit with its own committed partition views. The results are those of the tree builder's report, at SS.

.. list-table::
   :header-rows: 1

   * - Placement
     - Partition view
     - Partition clock pins
     - Levels
     - Latency (ps)
     - Hold buffers of the tree's repair
   * - release 1.0, rebuilt
     - release 1.0
     - on the tree
     - 14
     - 203.1 to 435.1
     - 5,475
   * - release 1.0, rebuilt
     -
     - off
     - 12
     - 414.5 to 422.3
     -
   * - release 1.0 flow with the release 1.1 view, no spare cells
     - release 1.1
     - on the tree
     - 18
     - 263.2 to 536.7
     - 6,735
   * - the same placement
     -
     - off
     - 12
     - 411.3 to 422.2
     -
   * - top-so4
     - release 1.1
     - on the tree
     - 17
     - 207.4 to 480.7
     - 5,411
   * - top-so4
     - release 1.0
     - on the tree
     - 18
     - 260.0 to 492.9
     - 5,572
   * - top-so4, the top's spare cells removed
     - release 1.1
     - on the tree
     - 18
     - 254.3 to 532.1
     - 5,948
   * - top-so4
     -
     - off
     - 14
     - 478.6 to 486.5
     -
   * - derivative
     - ft2k-01
     - on the tree
     - 13
     - 199.0 to 424.7
     - 4,360
   * - derivative
     -
     - off
     - 12
     - 426.4 to 437.7
     -

In every build with the partitions on the tree, the registers end at a partition pin's arrival plus the Liberty clock-tree path of the partition at that pin (203 + 232 ps, 207 + 273 ps, 263 + 273 ps, 199 + 226 ps). The builder balances a partition by that path, which is its latest flop with the late derate, and pads the register branches to meet it. In the release 1.0 flow, the release 1.1 view in place of release 1.0's took the tree from 14 to 18 levels, 102 ps later, with 1,260 more hold buffers, while the registers alone need 12 levels on either placement. The top's own spare cells do not deepen the tree: the rebuilt top without them is 18 levels deep on the newer view, and top-so4 with its spares removed stays at 18.

The partition's flops as a whole therefore end ahead of the top's. Judged by their mean, which the hook can take from the view as midway between the latest flop and the earliest one at the late derate, they were 15.5 to 21.6 ps ahead on the derivative and 20.9 to 27.2 ps ahead on top-so4's placement. Release 1.1's hook judges them by the latest-flop path and sees 4.2 to 10.4 and 9.7 to 15.9 ps.

Fixes tried on the derivative:

.. list-table::
   :header-rows: 1

   * - Trial
     - Levels
     - Partitions after the hook (ps ahead, by the mean)
     - Hold buffers, tree and global route
   * - release 1.1's hook (this run)
     - 13
     - 0 to 10 (clock check, flow parasitics)
     - 4,360 and 1,796
   * - partitions off the tree, each hung on the tree net that meets the top's mean
     - 12
     - -14.4 to -0.4
     - 6,411 at the tree
   * - release 1.1's tree, delay buffer set by the mean
     - 13
     - -0.5 to 1.5
     - 4,352 and 2,010

With the partitions off the tree, the nets early enough for them were the tree's third level, 117 to 207 um from their pins, and the tree's hold repair grew by about 2,000 buffers. A run-time copy of the partition's view with the mean path as its clock-tree path took the rebuilt top of the newer view from 18 to 16 levels but top-so4 from 17 to 19, so it was not taken either. The delay buffer set by the mean went into the derivative's own clock hook (top2k-02).

On top-so4's placement the same hook brought the partitions within 3.4 ps of the top's flops, and global routing's hold repair then inserted 3,152 buffers against 2,637 with release 1.1's hook. Release 1.0's hook, with no delay buffer, gave 2,998 on the same placement.

Nothing of the 4,096 build was changed. The trials ran in ``build/classifier_2k/scratch`` with the flow's own stages, and none of them was routed or signed off.
