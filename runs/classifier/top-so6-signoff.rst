top-so6: the 4,096 top in the peak window, with the lone clock leaf taken over
==============================================================================

The layout is top-so5's up to routing. The routed top's ECO stage gained one step, which takes a leaf buffer with one or two flops lying over 80 um from its driver onto the nearest driver of its branch's leaves, and gives that driver's other leaves whose flops then arrive after the clock's latest flop before the change their SLVT twins. Power is that of the peak window (497,832 to 501,604 ns), each partition counting with ft-11's 22.94 mW. The whole sign-off run with ``--record`` (version 1.6d) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv. A first whole run of this layout was killed for memory beside the CI run and was started again.

Lines from the report::

  PASS  slack        54 of 54 items passed, 130 s
  PASS  power        4 of 4 items passed, 680 s
      note: activity is counted from 497832 to 501604 ns of the run's 501634
      note: each field_tree counts with the 22.94 mW of its own run
  PASS  clocks       24 of 24 items passed, 763 s
  PASS  ir           2 of 2 items passed, 1185 s
  PASS  drc          3 of 3 items passed, 1818 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS classifier: 30 passed; not applicable: frozen, antenna, faults, record
  figures: ... power_mw=134.93 period_ns=0.943 setup_slack_ns=0.060596 hold_slack_ns=0.016947

Cause
-----

On top-so5 sign-off's extraction put the block's flops on ``clk`` within 26.5 ps at SS and 29.9 ps at FF, where the flow's own extraction of the same layout read 29.9 and 22.3 ps. ``make clock_extremes`` found one flop at the FF end, ``u_delay.data[8][20]`` at 259.3 ps, with the next at 253.2 ps. Its clock path, stage by stage at FF::

  clkbuf_8_5_0_clk        BUFx12f   227.6  152.6  cell  13.9  wire after  14.0
  clkbuf_9_6__f_clk       BUFx12f   173.2  103.4  cell  16.5  wire after  14.0
  clkbuf_leaf_91_clk      BUFx4f    228.1  149.6  cell  16.7  wire after   1.6

The tree builder had put that flop's leaf, with the flop alone on it, into the cluster of ``clkbuf_9_6__f_clk``, 101 um away, which itself stood 70 um from its driver. The other leaves of that cluster lie within 6 um of it. The early end at FF is the copy registers behind ``u_command.u_copy_gate`` (229.4 ps), and at SS the rule unit's entry registers (374.8 ps) against the partitions' latest flops (401.3 ps).

Ways tried
----------

Each was an ECO stage on the routed database of top-so5, judged by the clock check on sign-off's parasitics (``--only parasitics`` or ``--only timing``) and by sign-off's slack.

.. list-table::
   :header-rows: 1

   * - ECO step
     - block SS / FF (ps)
     - setup / hold (ps)
     - kept
   * - none (top-so5)
     - 26.5 / 29.9
     - +59.9 / +16.9
     -
   * - the flop onto the nearest leaf of its branch with four or more flops, 45.8 um away
     - 35.7 / 33.0
     - +60.7 / +16.9
     - no, the long leaf wire from a BUFx4f made it the latest flop at both corners
   * - the flop moved beside that leaf
     - not reached
     - not reached
     - no, its data input's wire from an INVxp33 read 431 ps of slew and the ECO stopped
   * - the leaf onto the nearest driver of its branch's leaves, ``clkbuf_9_7__f_clk``, 60 um away
     - 26.6 / 27.7
     - +60.5 / +16.9
     - no, the added wire made that driver's 13 other leaves about 4 ps later at FF
   * - the same, and that driver's SLVT twin
     - 26.5 / 25.1
     - +56.7 / +17.2
     - no, whole run PASS, but setup 3.2 ps under release 1.3's +59.9 ps
   * - the leaf buffer moved beside its new driver as a BUFx16f
     - 26.5 / 30.9
     - +59.7 / +17.0
     - no, the same length of wire behind the buffer took 14.7 ps at FF
   * - the long nets routed at twice the width and spacing
     - 26.5 / 30.5
     - +58.9 / +16.9
     - no
   * - the leaf onto the new driver, and SLVT twins of the driver's leaves that end after the clock's latest flop before the change
     - 26.5 / 26.3
     - +60.6 / +16.9
     - yes (four leaves swapped)

The kept step read, in the ECO's own log::

  eco: clkbuf_leaf_91_clk from a driver 101.1 um away to clkbuf_9_7__f_clk, 60.0 um away
  eco: clkbuf_leaf_97_clk to BUFx4f_ASAP7_75t_SL, its flops at 417.9 ps against 414.4 ps before
  eco: clkbuf_leaf_98_clk to BUFx4f_ASAP7_75t_SL, its flops at 416.8 ps against 414.4 ps before
  eco: clkbuf_leaf_99_clk to BUFx4f_ASAP7_75t_SL, its flops at 415.3 ps against 414.4 ps before
  eco: clkbuf_leaf_101_clk to BUFx4f_ASAP7_75t_SL, its flops at 415.1 ps against 414.4 ps before

The arrivals in those lines are the flow's own, at its slow corner. Three leaves on ``ring_clk`` also lie over 80 um from their drivers, and none has a nearer driver, so they are kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-so5 (release 1.3)
     - top-so6
   * - block's flops on ``clk``, SS / FF (clock check on sign-off's parasitics)
     - 26.5 / 29.9 ps
     - 26.5 / 26.3 ps
   * - top tree levels
     - 12
     - 12
   * - top hold buffers
     - 6,307
     - 6,305
   * - top hold buffers by class: key and payload inputs, other inputs, payload stages, partition outputs, scan shift, other register paths, shared
     - 3,048, 196, 311, 69, 943, 1,579, 161
     - 3,048, 197, 306, 69, 945, 1,579, 161
   * - setup at SS / hold at FF
     - +59.9 / +16.9 ps
     - +60.6 / +16.9 ps
   * - block power, whole-run mean / peak window
     - 107.48 mW / 134.94 mW (win-00)
     - 134.93 mW in the window
   * - sign-off's drop at the workload's power
     - 0.995% whole run, 1.067% window (win-00)
     - 1.067% (7.47 mV, VDD)
   * - worst drop at a partition instance, 1.25 times the power
     - 8.62 mV whole run
     - 9.52 mV window (VDD at ``u_field_1``)

.. list-table:: Power by part in the window (mW, TT)
   :header-rows: 1

   * - Part
     - Instances
     - top-so5, whole run
     - top-so6, window
   * - clock network
     - 506
     - 2.72
     - 2.71
   * - registers
     - 4,530
     - 5.60
     - 7.02
   * - hold buffers
     - 6,305
     - 1.47
     - 1.73
   * - repair buffers
     - 9,448
     - 7.93
     - 8.99
   * - port buffers
     - 1,599
     - 0.58
     - 0.74
   * - other logic
     - 12,428
     - 0.24
     - 1.66
   * - rule memories
     - 4
     - 19.21
     - 20.21
   * - four partitions
     - 4
     - 69.65
     - 91.75
   * - leakage, every instance
     - 154,578
     - 0.08
     - 0.10
   * - block
     -
     - 107.48
     - 134.93

The spare-flop change of top-eco2, repeated on this layout, keeps the block within 26.5 and 26.3 ps on its own sign-off extraction (top-eco3).
