ft2k-02: the derivative partition with the recovery's hooks and a new macro placement, signed off and recorded
==============================================================================================================

The derivative partition was laid out again within its frozen outline (119.88 um square die). It takes every change of the 4,096 partition's flow that lies in the shared hooks (spare cells after the tree, the clock port buffer, the memories' clock buffers on the nearest tapped net, the repair margins, the scan inputs' hold), the BUFx16f trunk at 100 um in its own settings, BUFx4f as the memories' clock buffers, and a macro placement of its own (Plan, section Macros). A first layout with BUFx12f on the memories, signed off with ``--record`` as well, clocked them up to 3.3 ps ahead of the flops' mean at SS, against the clock check's budget of 0 to 70 ps after it; this record is of the layout built again with BUFx4f. The whole sign-off run with ``--record`` (version 1.6d, 17 minutes beside other runs) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv.

Lines from the report::

  PASS  slack        54 of 54 items passed, 56 s
  PASS  drc          3 of 3 items passed, 619 s
  PASS  ir           2 of 2 items passed, 1011 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 29 passed; not applicable: frozen, antenna, levels, faults, record

Congestion
----------

The released layout's global route left 892 gcell edges over their adjusted capacity, by 1,104 tracks, tightest at the north end of the level-3 pin channel (132% of what detailed routing can fill), where the read data of both bank-0 macros leave one channel; detailed routing cleared it only at its ninth pass. The derivative had kept the 4,096 partition's vertical centring on a core 22 um shorter, which left an 18.0 um band north of the pair for the read, correction and compare logic of all 233 bits and 16.7 um south of the level-2 memory for its own. The pair now stands 8.64 um below the centre, the level-2 memory 8.64 um higher, and the pin channel is 12 um wide. From the global route's log::

  ft2k-01  [INFO GRT-9010] 892 gcell edges exceed the adjusted capacity by 1104 tracks; all have free tracks.
  ft2k-01  [INFO GRT-9011] Tightest area (90.1, 98.0) (92.3, 100.3) um: 132% of what detailed routing can fill; 2.7% of the die is above 100%.
  ft2k-02  [INFO GRT-9010] 29 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
  ft2k-02  [INFO GRT-9011] Tightest area (93.5, 90.1) (95.8, 92.3) um: 119% of what detailed routing can fill; 0.8% of the die is above 100%.

Detailed routing now ends at its sixth pass (1,251, 386, 271, 101, 64, 0 violations). The floorplan alone, run on release 1.2's flow, took the overflow from 1,104 to 14 tracks; the flow's other changes account for the rest of the difference to 30.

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
     - +76.2 ps
   * - hold slack at FF
     - +13.3 ps
     - +17.8 ps
   * - hold buffers (inputs, scan shift, other)
     - 3,283
     - 3,631 (inputs 971, scan shift 2,375, other 146, and 139 shared)
   * - placed cells, spares included
     - 18,138
     - 18,482
   * - utilization
     - 53.0%
     - 53.3%
   * - power at the peak workload, TT
     - 11.68 mW
     - 11.72 mW
   * - static IR drop
     - 0.126%
     - 0.151%

The die area goal of the locked limits (14,370.5 to 14,372.0 um2) passes at 14,371.2 um2. The ``rebuilt`` check compared the build's release views from before the rebuild with the committed views of release 1.2 and passed on stale files; the views were written again from this layout and committed afterwards, and the release run holds them to a rebuild. The partition's power rose by 0.04 mW, 0.05 mW of it in the clock network (1.43 against 1.38 mW). The clock check passed on this layout: flops 180.2 to 194.1 ps at SS (skew 13.9 ps) and 104.7 to 119.2 ps at FF (14.5 ps), memories 18.0 to 21.2 ps after the flops' mean at SS and 6.8 to 13.3 ps at FF.

Limits, as the command noted them: DRC on a sample of windows, LVS through metal to pins without devices, no antenna rules in the kit, and typical-only fakeram views.
