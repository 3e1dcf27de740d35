rel-1.7: scan_en timed in shift mode, and the release commit rebuilt from a clean clone
=======================================================================================

Release 1.7 changes the shift mode's constraints alone: the top's and the partition's held ``scan_en`` at 1 by case analysis, and now hold nothing (commit 0fcefe6). The speed grade's mode files source these and the derivative's configurations name them, so all six levels change alike. The layouts, the RTL and the bench are release 1.6's.

Paths from scan_en before and after
-----------------------------------

``make scan_en_paths`` (``scripts/scan_en_paths.tcl``) reads sign-off's netlists and parasitics of this run at SS and FF, one corner a session, and times the partition alone, the top alone with the partition's timing views, and the flat block in shift mode. ``SCAN_EN_SDC_COMMIT=e208e77`` takes the constraints of release 1.6 for the same layouts. It was run after the release run had ended, for each build.

Before, with release 1.6's constraints, the timer's own report from ``scan_en`` at the 4,096 partition at FF::

  scan_en partition fast: report_checks -from scan_en -path_delay max
  No paths found.

  scan_en partition fast: report_checks -from scan_en -path_delay min
  No paths found.

  scan_en partition fast: endpoints reached: 4461 scan enable, 9 test enable, 0 other
  scan_en partition fast scan_enable setup no timed path to 4461 pins
  scan_en partition fast scan_enable hold  no timed path to 4461 pins
  scan_en partition fast test_enable setup no timed path to 9 pins
  scan_en partition fast test_enable hold  no timed path to 9 pins

The same holds at every view, corner and build: with release 1.6's constraints, the partition alone, the top alone and the flat block of all three builds each print "No paths found." for both checks at SS and FF (12 reports a build), and the report fails with no timed path to any of the endpoints that the tree of ``scan_en`` reaches.

After, with this release's constraints, at FF::

  scan_en partition fast: endpoints reached: 4461 scan enable, 9 test enable, 0 other
  scan_en partition fast scan_enable hold  worst     33.52 ps, arrival    177.54 ps, at corrected_e7$_DFF_P_/SE (SDFHx1_ASAP7_75t_R), 4461 of 4461 pins timed
  scan_en partition fast test_enable hold  worst    197.30 ps, arrival    248.79 ps, at g_level1[6].u_gate.u_icg/SE (ICGx1_ASAP7_75t_R), 9 of 9 pins timed
  scan_en partition fast: pass
  scan_en flat fast: endpoints reached: 22374 scan enable, 46 test enable, 0 other
  scan_en flat fast scan_enable hold  worst     33.49 ps, arrival    292.63 ps, at u_payload.stage1[454]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R), 22374 of 22374 pins timed
  scan_en flat fast test_enable hold  worst    237.58 ps, arrival    394.93 ps, at u_ring.g_data[2].u_data_gate.u_icg/SE (ICGx1_ASAP7_75t_R), 46 of 46 pins timed
  scan_en flat fast: pass

.. list-table:: Paths from ``scan_en`` in shift mode after the change, worst setup at SS / worst hold at FF (ps), with the endpoint of the worst hold
   :header-rows: 1

   * - Build and view
     - Scan flops' enable pins
     - Clock gates' test enables
   * - 4,096 partition (4,461 and 9)
     - +3,279.8 / +33.5 (``corrected_e7``)
     - +3,292.0 / +197.3
   * - 4,096 top (4,530 and 10)
     - +6,184.6 / +40.7 (``u_payload.stage1[454]``)
     - +6,233.4 / +237.6
   * - 4,096 flat block (22,374 and 46)
     - +5,792.0 / +33.5 (``u_payload.stage1[454]``)
     - +5,792.5 / +237.6
   * - derivative partition (4,293 and 9)
     - +3,317.8 / +39.3 (``u_bist_level2.check_value``)
     - +3,352.4 / +201.0
   * - derivative top (4,530 and 10)
     - +6,180.1 / +60.2 (``u_delay.data[6][2]``)
     - +6,154.1 / +183.8
   * - derivative flat block (21,702 and 46)
     - +5,799.7 / +53.0 (``u_delay.data[6][2]``)
     - +5,823.9 / +176.6
   * - grade partition (4,461 and 9)
     - +3,335.8 / +24.3 (``child1_e5[0]``)
     - +3,403.1 / +180.1
   * - grade top (4,530 and 10)
     - +6,185.8 / +38.0 (``u_key.slot_key[27]``)
     - +6,158.2 / +258.4
   * - grade flat block (22,374 and 46)
     - +5,718.8 / +32.2 (``u_key.slot_key[27]``)
     - +5,800.1 / +258.4

The tree of ``scan_en`` reaches every endpoint that the table counts through buffers and inverters only, and every one of them has a timed setup and hold path at both corners. The top's own sign-off stops at the four partitions' ``scan_en`` pins, since the partition's timing view is written in the functional mode and holds no check there; the flat block times the whole path.

Sign-off record
---------------

A start of ``make signoff`` at commit 0fcefe6, the constraint change alone, at 07:19:36 was stopped within three minutes, in the partition's flow, to take the documents of Interface and Integration in as well. The first whole ``make signoff`` (sc-01 in runs/runs.csv), of commit 5579963, was started at 07:22:54 from a fresh clone (``SIGNOFF_RUN=rel-1.7``). Its 4,096 partition failed only the ``record`` check, on two figures that the change moves::

  fail exceptions: 4, recorded as 5 (within 0.02)
  fail timed_endpoints: 33772, recorded as 29302 (within 586)

and its 4,096 top failed ``record`` (timed and excepted endpoints and exceptions) and ``levels``, which needs the partition's PASS. Every other check of both levels passed, and so did every own check of the 4,096 build. That run was stopped at 08:41, in the derivative partition's sign-off, and does not count as a release run. While it ran, the six levels' layouts were built once more in the working clone, byte-equal to release 1.6's, and ``signoff run signoff/LEVEL.toml --only constrained,exceptions --record`` renewed the record of each level, one level after another, from 07:54 to 08:41 (commit 050834d):

.. list-table:: Recorded figures that the change moves
   :header-rows: 1

   * - Level
     - Timed endpoints
     - Exceptions
     - Excepted endpoints
   * - ``field_tree``, ``field_tree_1g2``
     - 29,302 to 33,772
     - 5 to 4
     - 0
   * - ``field_tree_2k``
     - 27,475 to 31,777
     - 5 to 4
     - 0
   * - ``classifier``, ``classifier_1g2``
     - 36,152 to 40,692
     - 27 to 26
     - 4,706 to 9,246
   * - ``classifier_2k``
     - 36,140 to 40,680
     - 27 to 26
     - 4,706 to 9,246

The partitions time 4,470 more endpoints (4,302 in the derivative's), their scan flops' enable pins and clock gates' test enables, and the tops 4,540 more. The exception that each level loses is the case value on ``scan_en``. The tops' excepted endpoints rise because the shift mode's hold cut between the two clocks also takes the arrival of ``scan_en`` referenced to the other clock.

Release run
-----------

The release commit 050834d was cloned fresh, with an empty build folder and the thread counts that the make files pin. One ``make signoff SIGNOFF_RUN=rel-1.7`` ran in it from 08:41:27 to 11:42:45 UTC, 3 h 1 min 18 s, with no other flow, sign-off or check on the machine. It ended with ``make signoff: all passed``. The run was metered as a whole by ``scripts/peak_memory.py``: its processes held at most 23.00 GB at once, and the machine had at most 23.68 GB of its 47 GB in use.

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
     - 08:41:27
     - 1 min 39 s
     - 3 min 10 s
     - 17 min 2 s
     - 22 min 55 s
     - 17 min 12 s
   * - 2,048 derivative
     - 09:43:25
     - 1 min 31 s
     - 2 min 54 s
     - 15 min 1 s
     - 19 min 15 s
     - 15 min 51 s
   * - speed grade
     - 10:37:57
     - 1 min 57 s
     - 3 min 32 s
     - 16 min 50 s
     - 22 min 59 s
     - 19 min 30 s

Each sign-off took longer than in rel-1.6 (788 to 960 s a level there, 901 to 1,378 s here). Shift mode now times the functional paths and ``scan_en`` at every flop as well; how much of the difference that explains was not measured.

.. list-table:: Sign-off with ``--release``, verdict and peak memory
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time
     - Peak of its processes
     - Peak in use on the machine
   * - ``field_tree``
     - SIGNOFF PASS, 30 passed
     - 1,022 s
     - 16.80 GB
     - 17.46 GB
   * - ``classifier``
     - SIGNOFF PASS, 31 passed
     - 1,374 s
     - 22.98 GB
     - 23.63 GB
   * - ``field_tree_2k``
     - SIGNOFF PASS, 30 passed
     - 901 s
     - 17.53 GB
     - 17.70 GB
   * - ``classifier_2k``
     - SIGNOFF PASS, 31 passed
     - 1,154 s
     - 21.01 GB
     - 21.44 GB
   * - ``field_tree_1g2``
     - SIGNOFF PASS, 30 passed
     - 1,010 s
     - 18.87 GB
     - 19.46 GB
   * - ``classifier_1g2``
     - SIGNOFF PASS, 31 passed
     - 1,378 s
     - 20.76 GB
     - 21.32 GB


Lines from the reports (sign-off command 1.6d, ``--release``)::

  classifier
  PASS  slack        54 of 54 items passed, 110 s
  PASS  exceptions   3 of 3 items passed, 828 s
  PASS  constrained  26 of 26 items passed, 828 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS classifier: 31 passed; not applicable: frozen, antenna, faults
    slack setup/shift/SS pass 6.1839 ns (at least 0), scan_en to u_payload.stage1[121]$_DFF_P_/SE
    slack setup/shift/FF pass 6.5433 ns (at least 0), scan_en to u_payload.stage1[164]$_DFF_P_/SE
    slack hold/shift/FF pass 0.017044 ns (at least 0), u_payload.stage2[440]$_DFF_P_/QN to u_payload.stage2[486]$_DFF_P_/SI
    record timed_endpoints pass 40692, recorded as 40692 (within 814)
    record excepted_endpoints pass 9246, recorded as 9246 (within 0.02)
    record setup_slack_ns pass 0.078356, recorded as 0.078356 (within 0.0189)
    record power_mw pass 133.89, recorded as 133.89 (within 2.68)

Each level's shift-mode hold equals its functional hold at every corner, and its functional and BIST figures equal release 1.6's.

.. list-table:: Final DEF of each level (sha256, first eight digits)
   :header-rows: 1

   * - Level
     - rel-1.7
     - Release 1.6 (rel-1.6)
   * - ``field_tree``
     - ``84fdbbd0``
     - ``84fdbbd0``, equal
   * - ``classifier``
     - ``3aec26f2``
     - ``3aec26f2``, equal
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

Sign-off's ``rebuilt`` check held the committed views equal at every level, and the top's picture came out byte-equal to the committed one. Setup, hold, power and drop at every level equal release 1.6's to the digits that ``record`` compares.

Own checks and hand-off
-----------------------

Every own check of each build passed, as in rel-1.6, with the same figures: the window check of every power run, the other 32-bit field's power, scan shift through all 100 chains, the four-state reset simulation, the SLVT share, the clock check with its self-tests (the 4,096 block's flops on ``clk`` within 27.0 ps at SS and 25.6 ps at FF, the derivative's 22.9 and 20.7 ps, the grade's 23.5 and 25.9 ps), flat timing at SS, TT and FF in every mode, the floorplan check, the drop at each partition instance with its self-test and the spare cells. The three hand-off packages were written: ``leaf_4096`` and ``leaf_2048`` with 44 files and ``leaf_4096_1g2`` with 53, each ``MANIFEST`` naming commit 050834d (clean) and run rel-1.7.

.. list-table:: Flat timing of each build, worst setup / worst hold (ps)
   :header-rows: 1

   * - Mode and corner
     - 4,096 build
     - 2,048 derivative
     - Speed grade
   * - func SS
     - +75.8 / +42.7
     - +68.6 / +37.6
     - +5.4 / +36.6
   * - func FF
     - +271.2 / +17.0
     - +256.7 / +16.1
     - +182.6 / +12.7
   * - shift SS
     - +5,792.0 (``scan_en`` to ``u_field_3/g_level1[2].word[25]/SE``) / +42.7
     - +5,799.7 (``scan_en`` to ``u_field_2/level0_copy[51]/SE``) / +37.6
     - +5,718.8 (``scan_en`` to ``u_field_0/raw2_e6[27]/SE``) / +36.6
   * - shift TT
     - +6,129.3 / +30.1
     - +6,140.8 / +27.1
     - +6,053.5 / +24.7
   * - shift FF
     - +6,319.6 / +17.0
     - +6,334.0 / +16.1
     - +6,230.4 / +12.7

Functional and BIST figures equal rel-1.6's at every corner. Shift hold equals functional hold, since the functional paths are now timed in shift mode too, and the worst shift setup is now from ``scan_en`` in every build, where rel-1.6 read it from the ring's output registers or from a scan input.

Not checked
-----------

* The DRC seeds were not run again: the layouts equal release 1.6's, whose top passed seeds 1 to 4.
* ``make scan_en_paths`` ran after the release run, on its sign-off folders, and not within it.
* CI ran after the release run and the ``scan_en`` reports, on commit 050834d (39 passed, 0 failed, 16.4 minutes, its processes at 30.5 GB at most), and not beside either.
