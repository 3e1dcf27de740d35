top2k-04: the derivative top's hold repair from the mean arrival, with the kit's delay cell
===========================================================================================

The derivative top was laid out again on ft2k-02 with three changes to its hold repair. Its placement and tree are those of top2k-03. The key and payload inputs are repaired from the core clock's mean arrival once the tree is built (``KEY_PAYLOAD_HOLD_LEAD = 0``), the repair before routing may use the kit's ``HB4xp67`` delay cell after the tree and at global route (``HOLD_DELAY_CELLS``), and the routed layout's ECO repairs hold to 16 ps (``ECO_HOLD_MARGIN``). Power is that of the peak window, the workload's 4,000 back-to-back key cycles from 328,937 to 332,709 ns.

Sign-off read the hold of top2k-03's 576 payload inputs at +41 to +79 ps at FF, on 5.9 hold buffers a bit. The flow's constraints repaired the key and payload inputs from 20 ps ahead of the mean arrival, for a shift-mode check between the two clocks that shift mode no longer makes. The repair then stacked the BUFx4, 22 ps at FF, because the platform bars every ``*xp*`` cell, the delay cells among them. In the window the payload bus switches every cycle, so those buffers drew most of the top's 2.00 mW of hold buffers.

The routed layout's ECO of release 1.4, whose lone-leaf step finds two leaves on ``ring_clk`` here and keeps both, gave the same final DEF as the layout of these changes without it (sha256 ``e8570fdc``). The partition is ft2k-02's layout, signed off in the window by ft2k-03 (16.50 mW). The whole sign-off run with ``--record`` (version 1.6d) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv::

  PASS  slack        54 of 54 items passed, 145 s
  PASS  clocks       24 of 24 items passed, 604 s
  PASS  power        4 of 4 items passed, 869 s
      note: each field_tree counts with the 16.5 mW of its own run
  PASS  ir           2 of 2 items passed, 1203 s
  PASS  drc          3 of 3 items passed, 1649 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS classifier_2k: 30 passed; not applicable: frozen, antenna, faults, record
  figures: ... cell_area_um2=4544.8 ... power_mw=107.79 period_ns=0.943 setup_slack_ns=0.063892 hold_slack_ns=0.016045

.. list-table::
   :header-rows: 1

   * - Figure
     - top2k-02 (release 1.2)
     - top2k-03
     - top2k-04
   * - hold buffers
     - 6,362
     - 6,529
     - 4,328
   * - hold buffers by class: key and payload inputs, other inputs, partition outputs, scan shift, other register paths, shared
     - 3,757, 300, 91, 319, 1,704, 191
     - 3,931, 339, 58, 522, 1,502, 177
     - 1,626, 194, 39, 1,088, 1,182, 199
   * - block in the peak window
     - 109.27 mW
     - 109.21 mW
     - 107.79 mW
   * - top by part in the window: clock network, registers, hold buffers, repair buffers, port buffers, other logic, memories, leakage
     - 2.61, 6.87, 2.10, 8.79, 1.08, 1.43, 20.23, 0.09 mW
     - 2.77, 6.86, 2.00, 8.74, 1.08, 1.44, 20.23, 0.08 mW
     - 2.74, 6.83, 0.81, 8.73, 0.94, 1.40, 20.23, 0.08 mW
   * - each partition in the window
     - 16.52 mW (ft2k-01)
     - 16.50 mW (ft2k-02)
     - 16.50 mW (ft2k-02)
   * - setup at SS, top / flat
     - +30.1 / +32.4 ps
     - +58.5 / +64.6 ps
     - +63.9 / +68.6 ps
   * - hold at FF, top / flat
     - +10.5 / +10.6 ps
     - +15.9 / +15.9 ps
     - +16.0 / +16.1 ps
   * - tree levels
     - 13
     - 11
     - 11
   * - every flop of the block on ``clk``, SS / FF
     - 27.5 / 22.1 ps
     - 24.3 / 23.2 ps
     - 22.9 / 20.7 ps
   * - worst drop at a partition instance, 1.25 times the window's power
     -
     -
     - 8.95 mV (VSS at ``u_field_1``; 8.13 mV for top2k-03 at 1.25 times its whole-run mean)

The block figures of top2k-02 and top2k-03 are their tops' window runs, which counted the partitions by their Liberty views (43.20 and 43.19 mW), with each partition's own window run added. The payload inputs now hold 2.5 buffers a bit, and sign-off reads their hold at +25.6 to +53.3 ps. The partition was not rebuilt, and its timing run on ft2k-02 gave setup +76.2 ps and hold +17.8 ps. The drop at each partition instance was taken on this run and ft2k-03. The 4,096 top shares these hooks with their settings left unset, and the release run builds it again with them.

Three layouts of this pass were not kept:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Top's window power
     - Why not kept
   * - lead removed, ECO at 12 ps
     - 5,334
     - not measured (the power run ran out of memory)
     - a payload scan hop at +13.4 ps
   * - lead removed, ECO at 16 ps
     - 5,965
     - 42.69 mW (block 108.70 mW)
     - flat setup +64.2 ps, under +64.6 ps
   * - with ``HB4xp67`` after the tree only, ECO at 12 ps
     - 4,034
     - not measured
     - top hold +15.5 ps

The ECO at 16 ps adds about 550 buffers on scan hops, which its own extraction reads 1.5 to 4 ps under sign-off's.
