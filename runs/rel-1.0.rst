rel-1.0: the release commit rebuilt from a clean clone
======================================================

``make signoff SIGNOFF_RUN=rel-1.0`` was run once in a fresh clone of the release commit e813560 (release 1.0), with an empty build folder and the thread counts that the make files pin (six for synthesis and layout, two for the project's own checks). It started at 10:58:08 UTC and ended at 11:43:25 UTC, 45 minutes, on this machine with nothing else running. Every step passed, and make ended with ``make signoff: all passed``.

An earlier start of the same command on the same commit, at 10:15 UTC, was cut off by a stop of the machine during the project's own checks, after both sign-off runs had given SIGNOFF PASS; its build folder was lost with it. The run recorded here started again from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``field_tree``: the partition to GDS, its LEF and Liberty at SS, TT and FF (one corner a session) and its picture
     - done
   * - ``classifier_final``, ``classifier_views``, ``classifier_picture``: the top to GDS, its views and picture
     - done; the picture's sha256 equals that of the committed ``doc/images/classifier.png``
   * - ``release_views``: the views that ``views/`` holds, written again
     - done
   * - ``signoff_field_tree``: ``signoff run signoff/field_tree.toml --release``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``signoff_classifier``: ``signoff run signoff/classifier.toml --release``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, antenna, faults
   * - own checks: scan shift of the partition and of the top, four-state reset simulation, SLVT share, clock tree, flat timing, floorplan, drop at each partition instance
     - all passed
   * - ``handoff``
     - 42 files and their MANIFEST

Sign-off of the partition
-------------------------

Lines from the report (sign-off command 1.6d, ``--release``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
      views/field_tree.lef          equals build/release_views/field_tree.lef
      views/field_tree_slow.lib     0 entries differ from build/release_views/field_tree_slow.lib
      views/field_tree_typical.lib  0 entries differ from build/release_views/field_tree_typical.lib
      views/field_tree_fast.lib     0 entries differ from build/release_views/field_tree_fast.lib
  PASS  slack        54 of 54 items passed, 66 s
  PASS  ir           2 of 2 items passed, 701 s
      drop/VDD   0.12686 % (at most 0.4), 0.888 mV
      drop/VSS   0.17329 % (at most 0.4), 1.21 mV
  PASS  drc          3 of 3 items passed, 401 s
        note: the deck ran on 45 of the die's 225 windows; --seed draws others
        note: 19143 markers lie in 7 rules that stock blocks break too, and are not judged
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
      die_area_um2/min   20170 (at least 20169)
      die_area_um2/max   20170 (at most 20170)
  PASS  record       16 of 16 items passed, 0 s
  figures: synth_cells=14292 die_area_um2=20170 power_mw=17.37 setup_slack_ns=0.041522 hold_slack_ns=0.014519
  SIGNOFF PASS field_tree: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off of the top
-------------------

Lines from the report (sign-off command 1.6d, ``--release``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      1 of 1 items passed, 0 s
      views/classifier.lef   equals build/release_views/classifier.lef
  PASS  slack        54 of 54 items passed, 100 s
      setup/func/SS   0.033843 ns (at least 0), u_field_0/label_out_label[3] to u_rule.u_rule_ram3.u_ram/addr_in[4]
      hold/func/FF    0.010018 ns (at least 0), u_delay.data[0][17]$_DFF_P_/QN to u_key.slot_key[98]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed, 713 s
      drop/VDD   0.967 % (at most 2), 6.77 mV
      drop/VSS   0.93643 % (at most 2), 6.55 mV
  PASS  drc          3 of 3 items passed, 1256 s
        note: the deck ran on 258 of the die's 1290 windows; --seed draws others
        note: 553774 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
      field_tree   build/signoff/field_tree/report.json says PASS
  PASS  goals        3 of 3 items passed, 0 s
      bench_max_latency_cycles   17 (at most 21)
      bench_lookups_per_cycle    1 (at least 1)
      lookup_rate_gps            1.0604 (at least 1.06)
  PASS  record       18 of 18 items passed, 0 s
  figures: synth_cells=16914 power_mw=108.07 setup_slack_ns=0.033843 hold_slack_ns=0.010018 lookup_rate_gps=1.0604
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults

``levels`` passes here, where top-so3 left it open: the partition's sign-off ran first in the same build, after the command core's change.

The markers of the rules that stock blocks also break, counted by rule from the deck's marker lists of this run:

.. list-table::
   :header-rows: 1

   * - Rule
     - Partition
     - Top
   * - ``V7.M8.AUX.2``
     -
     - 301,121
   * - ``V6.M7.AUX.2``
     -
     - 107,349
   * - ``V5.M6.AUX.2``
     -
     - 64,582
   * - ``V4.M5.AUX.2``
     - 8,474
     - 48,224
   * - ``V2.M3.AUX.2``
     - 4,185
     - 16,118
   * - ``M1.S.2``
     - 2,683
     - 6,341
   * - ``LIG.S.4-5``
     - 2,680
     - 6,332
   * - ``M4.S.5``
     - 1,079
     - 2,645
   * - ``M5.S.5``
     -
     - 640
   * - ``LIG.LISD.S.7``
     -
     - 132
   * - ``GATE.S.1``
     -
     - 132
   * - ``M4.S.3``
     - 30
     - 78
   * - ``V0.S.1``
     -
     - 44
   * - ``M4.S.4``
     - 12
     - 36
   * - total
     - 19,143
     - 553,774

The project's own checks
------------------------

Lines from the log::

  scan_shift_sim: pass, 20 chains                    (partition, 4,461 flops, 480 shift cycles)
  scan_shift_sim: pass, 100 chains                   (top with its partitions, 22,374 flops, 564 shift cycles)
  reset_x_sim classifier: 287 core cycles (154 results) and 54 ring cycles (20 packets) checked, 0 unknown
  reset_x_sim field_tree: 2874 cycles checked, 79 with a label, 0 unknown
  field_tree.def     19704 cells  SLVT 5.4%
  classifier.def     35304 cells  SLVT 10.9%
  flat func  slow setup wns     34.71   hold wns 35.39
  flat func  fast setup wns    278.58   hold wns 10.03
  check_floorplan: all passed
  VDD  u_field_1   top 7.59 mV  own 1.11 mV  sum 8.70 mV  1.24%  (worst of the eight sums, limit 21.00 mV)
  PASS: every instance's sum within 3.00% of 0.7 V (21.00 mV)
  selftest passed: the drop over 3% is reported

Hand-off package
----------------

``build/handoff/MANIFEST`` opens::

  commit: e8135603118b69bc51be8ad7b84468c31cadbe5b (clean)
  run: rel-1.0
  sign-off: field_tree PASS
  sign-off: classifier PASS
  files: 42

It lists each file with its size and sha256: for each level the GDS, LEF, Liberty at SS, TT and FF, the scan-stitched netlist, the SPEF of each corner, the SDC of each mode, the grid's straps and vias, the scan chain list and the timing summary; for the top also the bump plan and pad shapes, the grid plan, the IR report at each instance and the power report. The three SPEF files of a level are equal, because the kit has one set of RC rules for every corner.

Figures of the README against the rebuild
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - README figure
     - Before (run)
     - Rebuilt in rel-1.0
   * - setup at SS: partition, top, flat
     - +41.5, +33.8, +34.7 ps (ft-08, top-so3, own flat timing)
     - +41.5, +33.8, +34.7 ps
   * - hold at FF: partition, top, flat
     - +14.5, +10.0, +10.0 ps (ft-08, top-so3, own flat timing)
     - +14.5, +10.0, +10.0 ps
   * - lookup rate, latency
     - 1.0604 G lookups/s, 17 cycles (top-so3)
     - 1.0604 G lookups/s, 17 cycles
   * - partition die
     - 20,169.68 um2 (ft-08)
     - 20,170 um2 as the report rounds it, inside 20,169.0 to 20,170.5
   * - channels between partitions
     - 10.044 um (top-so3)
     - 10.044 um: the top's die, 424.062 x 298.620 um, derived again from the partition's abstract
   * - SLVT share: partition, top
     - 5.4%, 10.9% (ft-08, top-so3)
     - 5.4%, 10.9%
   * - scan chains
     - 80 partition chains of 223 and 224, top 18 of 222 to 223 and 2 of 265 to 266 (ft-08, top-so3)
     - the same, all shifted clean
   * - static IR drop: partition, top
     - 0.173%, 0.967% (ft-08, top-so3)
     - 0.173%, 0.967%
   * - drop at each instance at 1.25 times the peak, worst sum
     - 8.70 mV, VDD at ``u_field_1`` (top-ir-03)
     - 8.70 mV, VDD at ``u_field_1``; all eight sums equal
   * - power at the peak workload: top, partition
     - 108.1 mW, 17.37 mW (top-so3, ft-08)
     - 108.07 mW, 17.37 mW
   * - cells synthesized and placed: partition, top
     - 14,292 and 19,704; 16,914 and 35,304 (ft-08, top-so3)
     - 14,292 and 19,704; 16,914 and 35,304

Every figure equals the one before, so the layouts of ft-08 and top-so3 are rebuilt exactly from the committed files at these thread counts.
