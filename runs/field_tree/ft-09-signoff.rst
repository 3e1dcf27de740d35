ft-09: the partition with spare cells, signed off and recorded
==============================================================

The partition was laid out again with 36 spare-cell clusters (396 cells, Plan, section Spare cells) and no other change to its RTL, constraints or flow settings. The clusters were planned from the floorplan, placed after global placement, legalized and then locked. The whole sign-off run with ``--record`` (version 1.6d, 32 minutes at four cores beside other runs) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv.

Lines from the report::

  PASS  slack        54 of 54 items passed, 737 s
  PASS  ir           2 of 2 items passed, 1440 s
      drop/VDD   0.13157 % (at most 0.4), 0.921 mV
      drop/VSS   0.13443 % (at most 0.4), 0.941 mV
  PASS  rtl          7 of 7 items passed, 1444 s
      note: not a full proof: 904 of 14229 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1800 s
      note: the deck ran on 45 of the die's 225 windows; --seed draws others
      note: 19407 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS field_tree: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ft-08 (release 1.0)
     - ft-09
   * - setup slack at SS
     - +41.5 ps
     - +52.6 ps
   * - hold slack at FF
     - +14.5 ps
     - +14.7 ps
   * - placed cells, spares included
     - 19,704
     - 20,283 (19,887 and 396 spares)
   * - utilization
     - 52.9%
     - 53.1%
   * - cell area
     - 3,245.9 um2
     - 3,279.1 um2
   * - power at the peak workload, TT
     - 17.37 mW
     - 17.41 mW
   * - static IR drop
     - 0.173%
     - 0.134%
   * - clock skew at the flops, SS
     - 17.8 ps
     - 14.0 ps

The die and core are unchanged, and the die-area goal passes on both bounds. The partition's own clock tree came out two levels deeper than in ft-08 (9 against 7), which puts its flops about 20 ps later at SS (Plan, section Clock tree). The spare check passed on this layout: every spare as placed, tied by its own cluster, and every sampled row point within 18.3 um of a cluster's centre.

Before this run the same layout passed a whole run without ``--record``. The ``rebuilt`` check of this run passed on stale files: the build folder still held the views of release 1.0 when it ran, and so did the repository. The views were written again from this layout and committed afterwards, and the release run holds them to a rebuild.

Limits, as the command noted them: DRC on 45 of 225 windows (four further seeds are recorded in the DRC seed record of release 1.1), LVS through metal to pins without devices, no antenna rules in the kit, and typical-only fakeram views.
