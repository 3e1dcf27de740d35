eq-4096-1.2: the 4,096 build of the derivative's RTL against release 1.1
======================================================================

The RTL of the derivative (commit cc3a523) puts every change behind the define ``LEAF_INTERVALS_2048``. Without the define it was synthesized at both levels with the synthesis script of commit f587301, which passes the build's defines (none here), and checked against the routed layouts of release 1.1 (ft-09 and top-so4, rebuilt byte for byte in rel-1.1) with the equivalence targets of commit 33dce04.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - synthesized netlist against release 1.1's (``cmp``)
     - equal, byte for byte
     - equal, byte for byte
   * - new RTL against the released routed netlist (``make field_tree_equiv`` on ``6_final.odb``, ``make classifier_equiv_layout``), scan outputs off both sides, ``scan_en`` at 0
     - EQUIVALENT, 5 macros compared at their pins
     - EQUIVALENT, 8 boxes (4 partitions, 4 macros) compared at their pins

Since both netlists are equal to release 1.1's, no later stage of the 4,096 build has new inputs from the RTL, and its layouts, views and figures stand. The make files changed in the same commits, so a build folder of release 1.1 redoes its stages on the next ``make``. The release run of 1.2 rebuilds the 4,096 build from a clean clone and compares its DEFs with ft-09 and top-so4.

The same targets with ``LEAF=2048`` check the derivative's placed partition against the derivative RTL (EQUIVALENT, 3 macros), which CI repeats.

Each check took under 4 seconds on 4 threads.

Not run here: sign-off of the 4,096 levels on the new RTL, which the release run does with ``--release``.
