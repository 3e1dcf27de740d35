rel-1.3: the release commit rebuilt from a clean clone, both builds
===================================================================

``make signoff SIGNOFF_RUN=rel-1.3`` was run once in a fresh clone of the release commit 95fc92b (release 1.3), with an empty build folder and the thread counts that the make files pin (six for synthesis and layout, two for the project's own checks). It built, signed off, checked and packaged the 4,096 build and then the derivative. It ran from 03:49 to 05:01 UTC, 72 minutes, beside two CI runs, and ended with ``make signoff: all passed``.

.. list-table::
   :header-rows: 1

   * - Step
     - 4,096 build
     - 2,048 derivative
   * - the partition to GDS, its views and picture
     - DEF equal to ft-10's, picture equal to ``doc/images/field_tree.png``, byte for byte
     - DEF equal to ft2k-02's, picture equal to ``doc/images/field_tree_2k.png``
   * - the top to GDS, its views and picture
     - DEF equal to top-so5's, picture equal to ``doc/images/classifier.png``
     - DEF equal to top2k-03's, picture equal to ``doc/images/classifier_2k.png``
   * - the committed views written again
     - done
     - done
   * - ``signoff run`` of the partition with ``--release``
     - ``field_tree``: SIGNOFF PASS, 30 passed
     - ``field_tree_2k``: SIGNOFF PASS, 30 passed
   * - ``signoff run`` of the top with ``--release``
     - ``classifier``: SIGNOFF PASS, 31 passed
     - ``classifier_2k``: ``classifier_2k``: SIGNOFF PASS, 31 passed
   * - own checks: scan shift of both levels, four-state reset simulation, SLVT share, clock tree with its three self-tests, flat timing, floorplan, drop at each partition instance, spare cells
     - all passed
     - all passed
   * - hand-off package
     - ``build/handoff/leaf_4096``, 44 files and the ``MANIFEST``
     - ``build/handoff/leaf_2048``, 44 files and the ``MANIFEST``

``signoff/pending`` of the release commit holds two rows under the project's own keys, the derivative top's hold buffers and the derivative block's power (README, section Status). The sign-off command's ``--release`` runs passed with them in place, since neither names one of its checks.

Sign-off
--------

Lines from the reports (sign-off command 1.6d, ``--release``)::

  field_tree
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 80 s
  PASS  drc          3 of 3 items passed, 573 s
  PASS  ir           2 of 2 items passed, 823 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS field_tree: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 79 s
  PASS  ir           2 of 2 items passed, 622 s
  PASS  drc          3 of 3 items passed, 1063 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults

  field_tree_2k
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        54 of 54 items passed, 55 s
  PASS  drc          3 of 3 items passed, 383 s
  PASS  ir           2 of 2 items passed, 480 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 30 passed; not applicable: frozen, antenna, levels, faults

  classifier_2k
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 79 s
  PASS  ir           2 of 2 items passed, 574 s
  PASS  drc          3 of 3 items passed, 869 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS classifier_2k: 31 passed; not applicable: frozen, antenna, faults

Figures against the README
--------------------------

Every figure of the README's tables for the 4,096 build equalled the rebuilt one: the sign-off figures of both levels (the ``record`` check holds 16 and 18 of them within 2%, and the DEFs are equal), the clock check's block skew (26.5 ps at SS, 29.9 ps at FF), flat timing (setup +64.13 ps, hold +16.93 ps in the functional mode), and the drop at each partition instance (worst 8.62 mV, VDD at ``u_field_1``). The derivative's figures equalled the rebuilt ones in the same way: its DEFs, the block skew (24.3 ps at SS, 23.2 ps at FF), flat timing (setup +64.55 ps, hold +15.92 ps), the drop at each instance (worst 8.13 mV, VSS at ``u_field_1``) and the power (84.90 mW), which stays open. Both hand-off ``MANIFEST`` files name commit 95fc92b (clean) and run rel-1.3.

CI
--

``bash .ci/run`` in a fresh clone of 95fc92b with an empty ``HOME``, beside this run: 30 passed and 1 failed. ``ci_function_classifier`` stopped when the compiler was killed for memory (``c++: fatal error: Killed signal terminated program cc1plus``), with the four levels' function runs started at once beside the release run's sign-off. Commit 3b634a5 runs them in two chains of two; ``bash .ci/run`` on it, in a fresh clone with an empty ``HOME`` beside this run, gave 31 passed and 0 failed in 700 seconds.
