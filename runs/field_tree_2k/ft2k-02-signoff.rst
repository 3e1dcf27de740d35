ft2k-02: the derivative partition with the recovery's hooks and a new macro placement, signed off and recorded
==============================================================================================================

The derivative partition was laid out again within its frozen outline (119.88 um square die). It takes every change of the 4,096 partition's flow that lies in the shared hooks (spare cells after the tree, the clock port buffer, BUFx12f memory clock buffers on the nearest tapped net, the repair margins, the scan inputs' hold), the BUFx16f trunk at 100 um in its own settings, and a macro placement of its own (Plan, section Derivative partition). The whole sign-off run with ``--record`` (version 1.6d, 11 minutes) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv.

Lines from the report::

  PASS  slack        54 of 54 items passed
  PASS  drc          3 of 3 items passed, 406 s
  PASS  ir           2 of 2 items passed, 597 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 29 passed; not applicable: frozen, antenna, levels, faults, record

Congestion
----------

The released layout's global route left 892 gcell edges over their adjusted capacity, by 1,104 tracks, tightest at the north end of the level-3 pin channel (132% of what detailed routing can fill), where the read data of both bank-0 macros leave one channel; detailed routing cleared it only at its ninth pass. The derivative had kept the 4,096 partition's vertical centring on a core 22 um shorter, which left an 18.0 um band north of the pair for the read, correction and compare logic of all 233 bits and 16.7 um south of the level-2 memory for its own. The pair now stands 8.64 um below the centre, the level-2 memory 8.64 um higher, and the pin channel is 12 um wide. From the global route's log::

  ft2k-01  [INFO GRT-9010] 892 gcell edges exceed the adjusted capacity by 1104 tracks; all have free tracks.
  ft2k-01  [INFO GRT-9011] Tightest area (90.1, 98.0) (92.3, 100.3) um: 132% of what detailed routing can fill; 2.7% of the die is above 100%.
  ft2k-02  [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 29 tracks; all have free tracks.
  ft2k-02  [INFO GRT-9011] Tightest area (94.6, 90.1) (96.9, 92.3) um: 118% of what detailed routing can fill; 0.8% of the die is above 100%.

Detailed routing now ends at its sixth pass (1,236, 401, 225, 118, 64, 0 violations). The floorplan alone, run on the release's flow, took the overflow from 1,104 to 14 tracks; the rest of the difference comes from the flow's other changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ft2k-01 (release 1.2)
     - ft2k-02
   * - tree levels (tree builder)
     - 7
     - 6
   * - setup slack at SS
     - +50.4 ps
     - +72.2 ps
   * - hold slack at FF
     - +13.3 ps
     - +19.2 ps
   * - hold buffers (inputs, scan shift, other)
     - 3,283
     - 3,652 (992, 2,388, 134, and 138 shared)
   * - placed cells, spares included
     - 18,138
     - 18,581
   * - utilization
     - 53.0%
     - 53.3%
   * - power at the peak workload, TT
     - 11.68 mW
     - 11.74 mW
   * - static IR drop
     - 0.126%
     - 0.151%

The die area goal of the locked limits (14,370.5 to 14,372.0 um2) passes at 14,371.2 um2. The ``rebuilt`` check compared the build's release views from before the rebuild with the committed views of release 1.2 and passed on stale files; the views were written again from this layout and committed afterwards, and the release run holds them to a rebuild. The partition's power rose by 0.06 mW, 0.07 mW of it in the clock network (1.45 against 1.38 mW).

Limits, as the command noted them: DRC on a sample of windows, LVS through metal to pins without devices, no antenna rules in the kit, and typical-only fakeram views.
