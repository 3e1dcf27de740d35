rel-1.1: the release commit rebuilt from a clean clone
======================================================

``make signoff SIGNOFF_RUN=rel-1.1`` was run once in a fresh clone of the release commit 8056632 (release 1.1), with an empty build folder and the thread counts that the make files pin (six for synthesis and layout, two for the project's own checks). It ran from 17:10 to 18:04 UTC, 54 minutes, beside the four DRC seed runs of the top and a CI run, and ended with ``make signoff: all passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``field_tree``: the partition to GDS, with its 36 spare clusters, its LEF and Liberty at SS, TT and FF (one corner a session) and its picture
     - done; the DEF equals that of ft-09 and the picture equals the committed ``doc/images/field_tree.png``, byte for byte
   * - ``classifier_final``, ``classifier_views``, ``classifier_picture``: the top to GDS, its views and picture
     - done; the DEF equals that of top-so4 and the picture equals the committed ``doc/images/classifier.png``
   * - ``release_views``: the views that ``views/`` holds, written again
     - done
   * - ``signoff_field_tree``: ``signoff run signoff/field_tree.toml --release``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``signoff_classifier``: ``signoff run signoff/classifier.toml --release``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, faults
   * - own checks: scan shift of the partition and of the top, four-state reset simulation, SLVT share, clock tree, flat timing, floorplan, drop at each partition instance, spare cells
     - all passed
   * - ``handoff``
     - 44 files and their MANIFEST, the two spare-cell lists among them

Sign-off
--------

Lines from the reports (sign-off command 1.6d, ``--release``)::

  field_tree
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 134 s
  PASS  drc          3 of 3 items passed, 805 s
        note: 19407 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 988 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS field_tree: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 150 s
  PASS  ir           2 of 2 items passed, 1040 s
  PASS  drc          3 of 3 items passed, 1637 s
        note: 560919 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults

The ``rebuilt`` checks held the committed views to the ones written again in this run, and the ``record`` checks held the figures to those of ft-09 and top-so4 in runs/signoff.csv.

The rtl checks left 929 of the partition's 14,229 compare points and 451 of the top's 16,558 to random cycles, against 904 and 445 in ft-09 and top-so4 on the same netlists (Verification, section Known weaknesses).

The project's own checks
------------------------

Lines from the log::

  scan_shift_sim: pass, 20 chains
  scan_shift_sim: pass, 100 chains
  reset_x_sim classifier: 287 core cycles (154 results) and 54 ring cycles (20 packets) checked, 0 unknown
  reset_x_sim field_tree: 2874 cycles checked, 79 with a label, 0 unknown
  field_tree.def      20283 cells   SLVT 6.3%
  classifier.def      37488 cells   SLVT 10.6%
  block flops  clk   439.0  469.4   30.4   top and partitions, skew at most 35.0   (SS)
  flat func  slow setup wns     32.47   hold wns 20.08
  flat func  fast setup wns    242.20   hold wns 11.42
  check_floorplan: all passed
  VDD  u_field_1   top 7.80 mV  own 1.15 mV  sum 8.95 mV  1.28%  (worst of the eight sums, limit 21.00 mV)
  spare cells: 396 in 36 clusters, 1.99% of 19887 placed logic cells, every row point within 18.3 um
  spare cells: 737 in 67 clusters, 2.01% of 36751 placed logic cells, every row point within 18.9 um

Hand-off package
----------------

``build/handoff/MANIFEST`` opens::

  commit: 8056632fa5a3f730ec5867dd9a6c4a21bf8fef6d (clean)
  run: rel-1.1
  sign-off: field_tree PASS
  sign-off: classifier PASS
  files: 44

Figures of the README against the rebuild
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - README figure
     - Before (run)
     - Rebuilt in rel-1.1
   * - setup at SS: partition, top, flat
     - +52.6, +27.2, +32.5 ps (ft-09, top-so4, own flat timing)
     - +52.6, +27.2, +32.5 ps
   * - hold at FF: partition, top, flat
     - +14.7, +11.4, +11.4 ps (ft-09, top-so4, own flat timing)
     - +14.7, +11.4, +11.4 ps
   * - lookup rate, latency
     - 1.0604 G lookups/s, 17 cycles (top-so4)
     - 1.0604 G lookups/s, 17 cycles
   * - partition die and utilization
     - 20,169.68 um2, 53.1% (ft-09)
     - 20,170 um2 as the report rounds it, 53.1%
   * - SLVT share: partition, top
     - 6.3%, 10.6% (ft-09, top-so4)
     - 6.3%, 10.6%
   * - scan chains
     - 80 partition chains of 223 and 224, top 18 of 222 to 223 and 2 of 265 to 266 (ft-09, top-so4)
     - the same, all shifted clean
   * - static IR drop: partition, top
     - 0.134%, 0.975% (ft-09, top-so4)
     - 0.134%, 0.975%
   * - drop at each instance at 1.25 times the peak, worst sum
     - 8.95 mV, VDD at ``u_field_1`` (own IR check on top-so4)
     - 8.95 mV, VDD at ``u_field_1``; all eight sums equal
   * - power at the peak workload: top, partition
     - 109.6 mW, 17.41 mW (top-so4, ft-09)
     - 109.61 mW, 17.41 mW
   * - cells synthesized and placed, spares apart: partition, top
     - 14,292 and 19,887; 16,914 and 36,751 (ft-09, top-so4)
     - 14,292 and 19,887; 16,914 and 36,751
   * - spare cells: partition, top
     - 36 clusters and 396 cells, 67 and 737; farthest row point 18.3 and 18.9 um (ft-09, top-so4)
     - the same

Every figure equals the one before, so the layouts of ft-09 and top-so4 are rebuilt exactly from the committed files at these thread counts.

CI (``bash .ci/run``) on the release commit, in a fresh clone with an empty HOME, beside this run: 25 passed, 0 failed, in 20 minutes.
