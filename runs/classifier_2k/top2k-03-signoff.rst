top2k-03: the derivative top with the recovery's hooks, signed off and recorded
===============================================================================

The derivative top was laid out again on the partition of ft2k-02 with every change of the 4,096 top's flow that lies in the shared hooks (spare cells after the tree, the clock hook by the mean of the partitions' flops with its 25 ps threshold, the routed layout's hold repair), the BUFx16f trunk at 150 um in its own settings, hold repaired to 7 ps before routing and to 12 ps on the routed layout, and its partition clock drivers left as built (``ECO_PARTITION_CLOCK_KEEP``). No partition got a delay buffer. The whole sign-off run with ``--record`` (version 1.6d, 27 minutes beside other runs) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv.

Lines from the report::

  PASS  slack        54 of 54 items passed, 142 s
  PASS  power        4 of 4 items passed, 641 s
  PASS  ir           2 of 2 items passed, 888 s
  PASS  clocks       24 of 24 items passed, 958 s
  PASS  drc          3 of 3 items passed, 1226 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS classifier_2k: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top2k-02 (release 1.2)
     - top2k-03
   * - tree levels, whole tree
     - 13
     - 11
   * - every flop of the block on ``clk``, skew at SS / FF
     - 27.5 / 22.1 ps
     - 24.3 / 23.2 ps
   * - hold buffers
     - 6,362
     - 6,529
   * - setup slack at SS, top / flat
     - +30.1 / +32.4 ps
     - +58.5 / +64.6 ps
   * - hold slack at FF, top / flat
     - +10.5 / +10.6 ps
     - +15.9 / +15.9 ps
   * - power of the block at the peak workload, TT
     - 84.68 mW
     - 84.90 mW
   * - static IR drop at the workload's power
     - 0.865%
     - 0.900%
   * - worst drop at a partition instance at 1.25 times the peak, both levels added
     - 8.62 mV
     - 8.13 mV (VSS at ``u_field_1``)

The project's own checks on this layout with ft2k-02: flat timing passed in every mode (setup +64.6 ps, hold +15.9 ps in the functional mode), the clock check passed with the block's flops within 24.3 ps at SS and 23.2 ps at FF, and the drop at each partition instance passed. The other own checks were run by the release run.

Two figures end worse than release 1.2 and stand in signoff/pending under the project's own keys. The top's 6,529 hold buffers (6,362): 3,931 on the key and payload inputs (3,757), 522 on scan shift paths (319), 1,502 on other register paths (1,704). Layouts of this pass with hold margins of 12, 10, 7 and 10 ps before routing took 6,406, 6,345, 6,529 and 6,531, and the one under 6,362 clocked the partition's memories ahead of its flops and left the block at 38.7 ps. The block's power, 84.90 mW (84.68): the top's clock network draws 2.77 mW against 2.61, from its BUFx16f trunk, and each partition 11.72 mW against 11.68; hold buffers, repair buffers, other logic and leakage draw 0.10 mW less. No change was tried against the power.

Limits, as the command noted them: DRC on a sample of windows, LVS through metal to pins without devices, no antenna rules in the kit, typical-only fakeram views, and the partitions timed by their Liberty views.
