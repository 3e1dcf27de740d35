rel-1.4: the release commit rebuilt from a clean clone, both builds
===================================================================

``make signoff SIGNOFF_RUN=rel-1.4`` was run in a fresh clone of the release commit f302c5f (release 1.4), with an empty build folder and the thread counts that the make files pin (six for synthesis and layout, two for the project's own checks). It started at 09:33 UTC and built, signed off, checked and packaged the 4,096 build by 10:31, every step passing. To shorten the run, ``make signoff SIGNOFF_BUILDS=2048 SIGNOFF_RUN=rel-1.4`` was started in the same clone at 10:11 for the derivative, while the first run was signing off the 4,096 top, and the first run was stopped when it reached the derivative's steps, which it had found unchanged up to the derivative's views. The second run ended at 10:57 with ``make signoff: all passed``, so both builds took 84 minutes from the first start.

.. list-table::
   :header-rows: 1

   * - Step
     - 4,096 build
     - 2,048 derivative
   * - the partition to GDS, its views and picture
     - DEF equal to ft-11's (ft-10's layout), picture equal to ``doc/images/field_tree.png``, byte for byte
     - DEF equal to ft2k-03's (ft2k-02's layout), picture equal to ``doc/images/field_tree_2k.png``
   * - the top to GDS, its views and picture
     - DEF equal to top-so6's (sha256 ``e1010e83``), picture equal to ``doc/images/classifier.png``
     - DEF equal to top2k-04's (sha256 ``e8570fdc``), picture equal to ``doc/images/classifier_2k.png``
   * - ``signoff run`` of the partition with ``--release``
     - ``field_tree``: SIGNOFF PASS, 30 passed
     - ``field_tree_2k``: SIGNOFF PASS, 30 passed
   * - ``signoff run`` of the top with ``--release``
     - ``classifier``: SIGNOFF PASS, 31 passed
     - ``classifier_2k``: SIGNOFF PASS, 31 passed
   * - own checks: the window check of both power runs, the other field's power, scan shift of both levels, four-state reset simulation, SLVT share, clock tree with its three self-tests, flat timing, floorplan, drop at each partition instance, spare cells
     - all passed
     - all passed
   * - hand-off package
     - ``build/handoff/leaf_4096``, 44 files and the ``MANIFEST``
     - ``build/handoff/leaf_2048``, 44 files and the ``MANIFEST``

The 4,096 top of the release commit was built with the derivative's new hold-repair hooks in place and their settings unset, and its DEF equals top-so6's, which was built before them. The release commit has no ``signoff/pending``. The row for the 4,096 flat setup guard was added in a later commit, under the project's own key, which names no check of the sign-off command.

Sign-off
--------

Lines from the reports (sign-off command 1.6d, ``--release``)::

  field_tree
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 71 s
  PASS  drc          3 of 3 items passed, 478 s
  PASS  power        3 of 3 items passed, 733 s
  PASS  ir           2 of 2 items passed, 815 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS field_tree: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 156 s
  PASS  power        4 of 4 items passed, 830 s
  PASS  ir           2 of 2 items passed, 1027 s
  PASS  drc          3 of 3 items passed, 1440 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults

  field_tree_2k
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 59 s
  PASS  drc          3 of 3 items passed, 359 s
  PASS  power        3 of 3 items passed, 646 s
  PASS  ir           2 of 2 items passed, 709 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier_2k
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 84 s
  PASS  power        4 of 4 items passed, 543 s
  PASS  ir           2 of 2 items passed, 697 s
  PASS  drc          3 of 3 items passed, 901 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier_2k: 31 passed; not applicable: frozen, antenna, faults

Figures against the README
--------------------------

Every figure of the README's tables for the 4,096 build equalled the rebuilt one: the sign-off figures of both levels (the ``record`` check holds 18 and 20 of them, and the DEFs are equal), the window check of both power runs, the other field's power (22.920 mW against ``u_field_0``'s 22.938 mW), the clock check's block skew (26.5 ps at SS, 26.3 ps at FF), flat timing (setup +61.96 ps, hold +16.96 ps in the functional mode), the SLVT share (7.7% and 11.5%) and the drop at each partition instance (worst 9.52 mV, VDD at ``u_field_1``). The derivative's figures equalled the rebuilt ones in the same way: its DEFs, the window checks, the other field's power (16.449 mW against 16.504 mW), the block skew (22.9 ps at SS, 20.7 ps at FF), flat timing (setup +68.64 ps, hold +16.05 ps), the SLVT share (2.7% and 8.0%) and the drop at each instance (worst 8.95 mV, VSS at ``u_field_1``). Both packages' ``MANIFEST`` files name commit f302c5f (clean) and run rel-1.4.
