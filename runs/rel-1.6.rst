rel-1.6: the release commit rebuilt from a clean clone, alone on the machine
============================================================================

The release commit 4b303e5 (release 1.6) was cloned fresh, with an empty build folder and the thread counts that the make files pin. One ``make signoff SIGNOFF_RUN=rel-1.6`` ran in it from 20:08:50 to 22:19:30 UTC, 2 h 10 min 40 s, with no other flow, sign-off or check on the machine. It built, signed off, checked and packaged the three builds one after another and ended with ``make signoff: all passed``. The run was metered as a whole by ``scripts/peak_memory.py``: its processes held at most 23.85 GB at once, and the machine had at most 25.06 GB of its 47 GB in use. A first start a few seconds earlier, from a shell without the kit's environment variables, was stopped before its synthesis finished, and its build folder was emptied again.

.. list-table:: Steps of the run
   :header-rows: 1

   * - Build
     - Start (UTC)
     - Partition to GDS and views
     - Top to GDS, views and picture
     - Partition sign-off
     - Top sign-off
     - Own checks and hand-off
   * - 4,096
     - 20:08:50
     - 1 min 10 s
     - 2 min 29 s
     - 13 min 8 s
     - 15 min 35 s
     - 14 min 2 s
   * - 2,048 derivative
     - 20:55:14
     - 1 min 1 s
     - 2 min 2 s
     - 9 min 5 s
     - 13 min 50 s
     - 10 min 51 s
   * - speed grade
     - 21:32:03
     - 1 min 28 s
     - 2 min 39 s
     - 12 min 51 s
     - 16 min 0 s
     - 14 min 29 s

Each level's sign-off ran under the memory meter (``build/signoff_memory/LEVEL.txt``). The figure is the largest sum of the resident memory of the command's processes over the run, read every two seconds, beside the machine's memory in use at the same time.

.. list-table:: Sign-off with ``--release``, verdict and peak memory
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time
     - Peak of its processes
     - Peak in use on the machine
   * - ``field_tree``
     - SIGNOFF PASS, 30 passed
     - 788 s
     - 16.11 GB
     - 17.61 GB
   * - ``classifier``
     - SIGNOFF PASS, 31 passed
     - 933 s
     - 23.61 GB
     - 24.95 GB
   * - ``field_tree_2k``
     - SIGNOFF PASS, 30 passed
     - 544 s
     - 15.50 GB
     - 16.16 GB
   * - ``classifier_2k``
     - SIGNOFF PASS, 31 passed
     - 829 s
     - 20.20 GB
     - 21.07 GB
   * - ``field_tree_1g2``
     - SIGNOFF PASS, 30 passed
     - 770 s
     - 17.01 GB
     - 17.65 GB
   * - ``classifier_1g2``
     - SIGNOFF PASS, 31 passed
     - 960 s
     - 22.35 GB
     - 22.77 GB

A top's sign-off needs about 24 GB and a partition's about 17 GB, so two tops' sign-off side by side come close to the machine's 47 GB, and three, as in release 1.5's run, exceed it. The own checks of a build run one at a time after its sign-off, and the whole run never held more than one level's sign-off at once.

Lines from the reports (sign-off command 1.6d, ``--release``)::

  classifier
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  slack        54 of 54 items passed, 76 s
  PASS  power        4 of 4 items passed, 535 s
  PASS  ir           2 of 2 items passed, 695 s
  PASS  drc          3 of 3 items passed, 929 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults
    record power_mw pass 133.89, recorded as 133.89 (within 2.68)
    record setup_slack_ns pass 0.078356, recorded as 0.078356 (within 0.0189)
    record hold_slack_ns pass 0.017044, recorded as 0.017044 (within 0.0189)
    ir drop/VDD pass 0.96557 % (at most 2), 6.76 mV at _26438_ (29.511, 297.81)

Layouts
-------

.. list-table:: Final DEF of each level against release 1.5 (sha256, first eight digits)
   :header-rows: 1

   * - Level
     - rel-1.6
     - Release 1.5 (rel-1.5)
   * - ``field_tree``
     - ``84fdbbd0``
     - ``84fdbbd0``, equal
   * - ``classifier``
     - ``3aec26f2``, equal to hr-07's
     - ``e1010e83`` (top-so6)
   * - ``field_tree_2k``
     - ``2fe08f62``
     - ``2fe08f62``, equal
   * - ``classifier_2k``
     - ``e8570fdc``
     - ``e8570fdc``, equal
   * - ``field_tree_1g2``
     - ``fedb02aa``
     - ``fedb02aa``, equal
   * - ``classifier_1g2``
     - ``5ac4d5b2``
     - ``5ac4d5b2``, equal

The three partitions' Liberty views at SS, TT and FF and the three tops' abstracts also equal release 1.5's, byte for byte, and sign-off's ``rebuilt`` check held the committed views equal at every level. The 4,096 top's sign-off figures equal top-so7's to the digits that ``record`` compares, and its power is 133.893 mW against 133.893 mW.

Own checks and hand-off
-----------------------

Every own check of each build passed: the window check of every power run, the other 32-bit field's power (22.920 mW against ``u_field_0``'s 22.938 mW in the 4,096 build), scan shift through all 100 chains, the four-state reset simulation, the SLVT share, the clock check with its three self-tests, flat timing at SS, TT and FF in every mode, the floorplan check, the drop at each partition instance with its self-test and the spare cells. The clock check of the 4,096 build read the block's flops on ``clk`` within 27.0 ps at SS and 25.6 ps at FF. The three hand-off packages were written: ``leaf_4096`` and ``leaf_2048`` with 44 files and ``leaf_4096_1g2`` with 53, each ``MANIFEST`` naming commit 4b303e5 (clean) and run rel-1.6.

.. list-table:: Flat timing of each build in func, worst setup / worst hold (ps) and their paths
   :header-rows: 1

   * - Corner
     - 4,096 build
     - 2,048 derivative
     - Speed grade
   * - SS
     - +75.8 (``u_field_2/word1_e4[98]`` to ``u_field_2/u_level2.u_ram/addr_in[1]``) / +42.7
     - +68.6 (``key_in_valid`` to ``u_key.buffer[0][93]``) / +37.6
     - +5.4 (``u_field_1/label_out_label[5]`` to ``u_rule.u_rule_ram0.u_ram/addr_in[7]``) / +36.6
   * - TT
     - +209.0 (``key_in_valid`` to ``u_key.buffer[0][94]``) / +30.1 (``u_field_0/field_e4[4]`` to ``field_e5[4]``)
     - +200.1 (``u_payload.stage2[30]`` to ``pay_out_data[30]``) / +27.1 (``u_field_2/raw1_e3[37]`` to ``g_level1[7].word[37]``, scan)
     - +125.6 (``pay_in_data[200]`` to ``u_payload.stage1[200]``) / +24.7 (``u_payload.stage2[456]`` to ``stage2[187]``, scan)
   * - FF
     - +271.2 / +17.0 (``u_payload.stage2[440]`` to ``stage2[486]``, scan)
     - +256.7 / +16.1 (``u_payload.stage1[532]`` to ``stage1[105]``, scan)
     - +182.6 / +12.7 (``pay_in_data[257]`` to ``u_payload.stage1[257]``)

Bist equals func at every corner but the grade's SS setup, +14.3 ps on ``pay_in_data[200]``. Shift setup at TT is +6,498.2 ps (4,096), +6,554.4 ps (derivative) and +6,530.6 ps (grade), from the ring's output registers to ``ring_out_data`` in the 1.06 GHz builds and from ``scan_in[63]`` into ``u_field_3``'s chain in the grade, and shift hold equals func hold. No figure at TT lies under +5 ps. The grade's +5.4 ps at SS is read by leg in its run record, section Rule memory address path.

DRC seeds
---------

Sign-off's drc group then ran with seeds 1 to 4 on this run's 4,096 top (``--only drc --seed N``, each in its own output folder), four at once after the run had ended, each for about 40 minutes at 8.7 GB. Every run passed, counted with ``scripts/drc_markers.py``:

.. list-table:: Top DRC runs on the released layout, 258 of 1,290 windows each
   :header-rows: 1

   * - Run
     - Verdict
     - Markers in judged rules
     - Markers in the 14 rules that stock blocks also break
   * - rel-1.6, the whole run's draw
     - pass
     - 0
     - 555,625
   * - seeds 1 to 4
     - pass, pass, pass, pass
     - 0, 0, 0, 0
     - 543,521, 553,096, 554,498 and 549,803

Seeds 1 and 2 gave the same counts on top-so7's layout, which differs from this one by one clock leaf's threshold.

Not checked
-----------

* CI ran after the release run and the DRC seeds, on commit 473dd31 (39 passed, 0 failed, 13.0 minutes), and not beside either.
* The own checks' power runs of the other 32-bit field are sign-off runs of their own (``--only power,ir``) and were not metered one by one. The whole run's meter covers them.
