ft-10: the partition with its tree rebuilt on the placement without spare cells, signed off and recorded
========================================================================================================

The partition was laid out again with four changes to its flow and none to its RTL or outline. The spare cells are placed once the clock tree is built, with every other cell held. A BUFx16f stands at the clock port before the tree is built, the clock gates' trunk may use BUFx16f at up to 100 um between its cells, and each memory's clock buffer is a BUFx12f that taps the leaf-feeding net whose driver stands nearest its pin. The repair after the tree and at global route aims at 45 ps of setup and 22 ps of hold, and the flow repairs the scan inputs' hold from 6 ps ahead of the mean arrival. Placement keeps its old margins, so the tree is built on release 1.0's placement. The whole sign-off run with ``--record`` (version 1.6d, 10 minutes) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv.

Lines from the report::

  PASS  slack        54 of 54 items passed, 72 s
  PASS  clocks       15 of 15 items passed, 226 s
  PASS  drc          3 of 3 items passed, 454 s
      note: the deck ran on 45 of the die's 225 windows; --seed draws others
  PASS  power        3 of 3 items passed, 498 s
  PASS  ir           2 of 2 items passed, 566 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS field_tree: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ft-08 (release 1.0)
     - ft-09 (release 1.2)
     - ft-10
   * - tree levels (tree builder)
     - 7
     - 9
     - 7
   * - flops' insertion delay at SS (clock check)
     -
     - 230.6 to 244.6 ps
     - 205.6 to 219.1 ps
   * - flops' skew at SS / FF
     - 17.8 ps (sign-off, SS)
     - 14.0 / 12.9 ps
     - 13.6 / 12.0 ps
   * - memories after the flops' mean, SS / FF
     -
     - 24.8 to 29.8 / 11.7 to 15.5 ps
     - 5.7 to 7.4 / 4.1 to 7.7 ps
   * - setup slack at SS
     - +41.5 ps
     - +52.6 ps
     - +78.6 ps
   * - hold slack at FF
     - +14.5 ps
     - +14.7 ps
     - +17.4 ps
   * - hold buffers
     - 3,233
     - 3,334
     - 3,573
   * - placed cells, spares included
     - 19,704
     - 20,283
     - 20,571
   * - utilization
     - 52.9%
     - 53.1%
     - 53.3%
   * - power at the peak workload, TT
     - 17.37 mW
     - 17.41 mW
     - 17.41 mW
   * - static IR drop
     - 0.173%
     - 0.134%
     - 0.149%

The view's clock-tree path, early and late, rise and fall, lies under release 1.0's at every entry: by 3.1 to 18.9 ps at SS and by 2.4 to 7.7 ps at FF (``make tree_path``, Plan, section Clock tree). The project's spare check passed on this layout.

The ``rebuilt`` check of this run compared the build's release views from before the rebuild with the committed views of release 1.2, so it passed on stale files, as in ft-09. The views were written again from this layout (``make release_views``) and committed afterwards; the release run holds them to a rebuild. Of the 239 more hold buffers than in ft-09, 255 more sit on scan shift paths (2,548 against 2,293) and 24 more on the input ports (962 against 938), with 34 fewer on other register paths (51 against 85), which the repair's hold margin of 22 ps and the scan inputs' 6 ps account for. The partition's hold buffers draw 0.00 mW on the workload (``scripts/power_breakdown.py``).

Limits, as the command noted them: DRC on 45 of 225 windows, LVS through metal to pins without devices, no antenna rules in the kit, and typical-only fakeram views.
