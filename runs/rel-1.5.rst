rel-1.5: the release commit rebuilt from a clean clone, three builds
====================================================================

The release commit d5eb46e (release 1.5) was cloned fresh, with an empty build folder and the thread counts that the make files pin (six for synthesis and layout, two for the project's own checks). To shorten the run, one ``make signoff SIGNOFF_RUN=rel-1.5`` a build was started in that clone, ``SIGNOFF_BUILDS=4096_1g2`` at 14:54 UTC, ``4096`` at 14:56 and ``2048`` at 14:58.

The three runs laid out and signed off all six partitions and routed all three tops without a fault. With the three tops' sign-off runs at once, the machine ran out of its 47 GB of memory at about 15:40, and the kernel ended the sign-off command of the 4,096 top and of the grade's top. Their own checks then failed for want of the tops' reports, and those two runs were stopped. The derivative's run went on alone and ended at 16:11 with ``make signoff: all passed`` (1 h 13 min).

The rest was then run in the same clone, with every layout found unchanged:

* For the 4,096 build, a ``make signoff`` without ``SIGNOFF_BUILDS`` and ``SIGNOFF_RUN`` (all three builds, run name ``make-signoff-20261226T154122Z``) started at 15:41. It redid the 4,096 build's steps from the partition's sign-off on and was stopped at 16:33 when it reached the derivative, which its own run had finished. Its own clock and drop checks and its hand-off package were then made again with ``HANDOFF_RUN=rel-1.5``, so that they name this run.
* For the grade, the steps of ``make signoff`` from the top's sign-off on (``signoff_classifier``, the own checks and ``handoff``, in that order and with ``HANDOFF_RUN=rel-1.5``) ran from 16:12 in a loop of the same make targets.

.. list-table::
   :header-rows: 1

   * - Step
     - 4,096 build
     - 2,048 derivative
     - Speed grade
   * - the partition to GDS, its views and picture
     - DEF and slow view equal to release 1.4's (ft-11), byte for byte
     - DEF and slow view equal to release 1.4's (ft2k-03)
     - DEF equal to ft1g2-01's (sha256 ``fedb02aa``), picture equal to ``doc/images/field_tree_1g2.png``
   * - the top to GDS, its views and picture
     - DEF equal to top-so6's (``e1010e83``), abstract equal, picture equal to ``doc/images/classifier.png``
     - DEF equal to top2k-04's (``e8570fdc``), abstract equal, picture equal to ``doc/images/classifier_2k.png``
     - DEF equal to top1g2-01's (``5ac4d5b2``), abstract equal, picture equal to ``doc/images/classifier_1g2.png``
   * - ``signoff run`` of the partition with ``--release``
     - ``field_tree``: SIGNOFF PASS, 30 passed (twice, in both runs)
     - ``field_tree_2k``: SIGNOFF PASS, 30 passed
     - ``field_tree_1g2``: SIGNOFF PASS, 30 passed
   * - ``signoff run`` of the top with ``--release``
     - ``classifier``: SIGNOFF PASS, 31 passed
     - ``classifier_2k``: SIGNOFF PASS, 31 passed
     - ``classifier_1g2``: SIGNOFF PASS, 31 passed
   * - own checks: the window check of both power runs, the other field's power, scan shift of both levels, four-state reset simulation, SLVT share, clock tree with its three self-tests, flat timing, floorplan, drop at each partition instance with its self-test, spare cells
     - all passed
     - all passed
     - all passed
   * - hand-off package
     - ``build/handoff/leaf_4096``, 44 files and the ``MANIFEST``
     - ``build/handoff/leaf_2048``, 44 files and the ``MANIFEST``
     - ``build/handoff/leaf_4096_1g2``, 53 files and the ``MANIFEST``

Every database, DEF and view of the 1.06 GHz builds equals release 1.4's, and the grade's equal those of ft1g2-01 and top1g2-01. The grade's package carries four more mode constraints at each level than the others, the shared files that its own ones source (``base/``).

Sign-off
--------

Lines from the reports (sign-off command 1.6d, ``--release``)::

  field_tree
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 83 s
  PASS  drc          3 of 3 items passed, 611 s
  PASS  power        3 of 3 items passed, 860 s
  PASS  ir           2 of 2 items passed, 936 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS field_tree: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier
  PASS  slack        54 of 54 items passed, 135 s
  PASS  power        4 of 4 items passed, 546 s
  PASS  ir           2 of 2 items passed, 778 s
  PASS  drc          3 of 3 items passed, 1175 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults

  field_tree_2k
  PASS  slack        54 of 54 items passed, 145 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier_2k
  PASS  slack        54 of 54 items passed, 1016 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier_2k: 31 passed; not applicable: frozen, antenna, faults

  field_tree_1g2
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 188 s
  PASS  power        3 of 3 items passed, 1376 s
  PASS  ir           2 of 2 items passed, 1451 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS field_tree_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier_1g2
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 160 s
  PASS  power        4 of 4 items passed, 649 s
  PASS  ir           2 of 2 items passed, 839 s
  PASS  drc          3 of 3 items passed, 1170 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier_1g2: 31 passed; not applicable: frozen, antenna, faults

The ``record`` check of each level found its main figures within 2% of ``runs/signoff.csv``, so every figure of the README stands for this commit: those of ft-11, top-so6, ft2k-03 and top2k-04 for the 1.06 GHz builds, and those of ft1g2-01 and top1g2-01 for the grade. The release commit holds ``signoff/pending`` with one row under the project's own key, ``flat_setup_4096``, which names no check of the sign-off command.

Not run
-------

* No single ``make signoff`` ran all three builds to its end. The record above joins four runs of the same make targets in one clone, as set out at the top.
* The sign-off runs' times are those of three, and later two, runs sharing the machine's 15 cores, so they say nothing of a run alone.
