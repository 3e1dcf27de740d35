rel-1.2: the release commit rebuilt from a clean clone, both builds
==================================================================

``make signoff SIGNOFF_RUN=rel-1.2`` was run once in a fresh clone of the release commit 81c3886 (release 1.2), with an empty build folder and the thread counts that the make files pin (six for synthesis and layout, two for the project's own checks). It built, signed off, checked and packaged the 4,096 build and then the derivative. It ran from 22:16 to 23:22 UTC, 66 minutes, beside a CI run, and ended with ``make signoff: all passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - 4,096 build
     - 2,048 derivative
   * - the partition to GDS, its views and picture
     - DEF equal to ft-09's, picture equal to ``doc/images/field_tree.png``, byte for byte
     - DEF equal to ft2k-01's, picture equal to ``doc/images/field_tree_2k.png``
   * - the top to GDS, its views and picture
     - DEF equal to top-so4's, picture equal to ``doc/images/classifier.png``
     - DEF equal to top2k-02's, picture equal to ``doc/images/classifier_2k.png``
   * - the committed views written again
     - done
     - done
   * - ``signoff run`` of the partition with ``--release``
     - ``field_tree``: SIGNOFF PASS, 30 passed
     - ``field_tree_2k``: SIGNOFF PASS, 29 passed (no goal in its limits)
   * - ``signoff run`` of the top with ``--release``
     - ``classifier``: SIGNOFF PASS, 31 passed
     - ``classifier_2k``: SIGNOFF PASS, 31 passed
   * - own checks: scan shift of both levels, four-state reset simulation, SLVT share, clock tree with its three self-tests, flat timing, floorplan, drop at each partition instance, spare cells
     - all passed
     - all passed
   * - hand-off package
     - ``build/handoff/leaf_4096``, 44 files and the ``MANIFEST``
     - ``build/handoff/leaf_2048``, 44 files and the ``MANIFEST``

Sign-off
--------

Lines from the reports (sign-off command 1.6d, ``--release``)::

  field_tree_2k
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 54 s
  PASS  drc          3 of 3 items passed, 301 s
        note: 15005 markers lie in 9 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 457 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 29 passed; not applicable: frozen, antenna, levels, goals, faults

  classifier_2k
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 80 s
  PASS  ir           2 of 2 items passed, 652 s
  PASS  drc          3 of 3 items passed, 858 s
        note: 422511 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS classifier_2k: 31 passed; not applicable: frozen, antenna, faults

  field_tree
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS field_tree: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults

The ``rebuilt`` checks held the committed views of each build to the ones written again in this run, and the ``record`` checks held the figures to those of ft-09, top-so4, ft2k-01 and top2k-02 in runs/signoff.csv. The derivative's partition has no goal, because its locked limits fix no die area; its outline is frozen in Plan, section RTL freeze.

The rtl checks left 904 of the 4,096 partition's 14,229 compare points, 445 of the top's 16,558 and 776 of the derivative partition's 13,447 to random cycles, as in ft-09, top-so4 and ft2k-01.

The project's own checks
------------------------

Lines from the log of the derivative's steps::

  scan_shift_sim: pass, 20 chains
  scan_shift_sim: pass, 100 chains
  reset_x_sim classifier: 287 core cycles (154 results) and 54 ring cycles (20 packets) checked, 0 unknown
  reset_x_sim field_tree: 2874 cycles checked, 79 with a label, 0 unknown
  field_tree.def      18138 cells   SLVT 4.3%
  classifier.def      36286 cells   SLVT 8.9%
  block flops  clk   391.1  418.6   27.5   top and partitions, skew at most 30.0   (SS)
  flat func  slow setup wns     32.43   hold wns     26.90
  flat func  fast setup wns    264.60   hold wns     10.55
  check_floorplan: all passed
  VSS  u_field_1   top 7.52 mV  own 1.10 mV  sum 8.62 mV  1.23%  (worst of the eight sums, limit 21.00 mV)
  spare cells: 352 in 32 clusters, 1.98% of 17786 placed logic cells
  spare cells: 704 in 64 clusters, 1.98% of 35582 placed logic cells

The 4,096 build's checks gave the lines of rel-1.1 again (block flops 30.4 ps against 35, flat +32.47 / +11.42 ps, worst sum 8.95 mV), and the clock check's new self-test passed at both builds with 36 and 32 spare flops left out.

Hand-off packages
-----------------

``build/handoff/leaf_2048/MANIFEST`` opens::

  commit: 81c3886e90c48d76da74f1e68741b5c5f31184ee (clean)
  run: rel-1.2
  sign-off: field_tree_2k PASS
  sign-off: classifier_2k PASS
  files: 44

``build/handoff/leaf_4096/MANIFEST`` names the same commit and run, with ``field_tree`` and ``classifier`` PASS and 44 files.

Figures of the README against the rebuild
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - README figure, derivative
     - Before (run)
     - Rebuilt in rel-1.2
   * - setup at SS: partition, top, flat
     - +50.4, +30.1, +32.4 ps (ft2k-01, top2k-02, own flat timing)
     - +50.4, +30.1, +32.4 ps
   * - hold at FF: partition, top, flat
     - +13.3, +10.5, +10.6 ps
     - +13.3, +10.5, +10.6 ps
   * - lookup rate, latency
     - 1.0604 G lookups/s, 17 cycles (top2k-02)
     - the same
   * - partition die and utilization
     - 14,371.2 um2, 53.0% (ft2k-01)
     - 14,371 um2 as the report rounds it, DEF equal
   * - top die and channels
     - 379.782 x 254.340 um, 10.008 um (top2k-02)
     - 96,594 um2 as the report rounds it, DEF equal
   * - SLVT share: partition, top
     - 4.3%, 8.9%
     - 4.3%, 8.9%
   * - scan chains
     - 80 partition chains of 214 and 215, top 18 of 222 to 223 and 2 of 265 to 266
     - the same, all shifted clean
   * - static IR drop: partition, top
     - 0.126%, 0.865%
     - 0.126%, 0.865%
   * - drop at each instance at 1.25 times the peak, worst sum
     - 8.62 mV, VSS at ``u_field_1`` (own IR check on top2k-02)
     - 8.62 mV, VSS at ``u_field_1``; all eight sums equal
   * - power at the peak workload: top, partition
     - 84.7 mW, 11.68 mW
     - 84.675 mW, 11.68 mW
   * - cells synthesized and placed, spares apart: partition, top
     - 12,664 and 17,786; 16,324 and 35,582
     - the same
   * - spare cells: partition, top
     - 32 clusters and 352 cells, 64 and 704
     - the same

Every figure of the 4,096 build in the README was measured again and equals the one before (its DEFs equal those of ft-09 and top-so4), as in rel-1.1. Every derivative figure equals the one before, so the layouts of all four runs are rebuilt exactly from the committed files at these thread counts.

CI (``bash .ci/run``) on the release commit, in a fresh clone with an empty HOME, beside this run: 31 passed, 0 failed, in 23.5 minutes. The derivative's four new steps of function and early sign-off took 218, 304, 83 and 43 s of it.
