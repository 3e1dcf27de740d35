win-01: releases 1.0, 1.2 and 1.3 at the peak window
====================================================

The power of the three releases was measured in the same window, the 4,000 back-to-back key cycles of the workload run whose first and last clock edges the testbench prints as ``peak_from_ns`` and ``peak_to_ns``. Each level's ``[power]`` names the two figures. Release 1.3's runs are those of win-00. Release 1.2 (commit 81c3886) was measured on a full build of its commit, and release 1.0 (commit e813560) on layouts rebuilt from its commit whose final DEFs equal the recorded ones of both levels. Release 1.0 has the 4,096 build only. No release was signed off again, and every run below is ``signoff run ... --only power,ir`` (sign-off command 1.6d), the partition first and then its top.

Releases 1.2 and 1.3 ran the current testbench, which differs from theirs only by the two printed figures. The current testbench does not build on release 1.0's RTL ("Can't find definition of variable: 'BUILD_INTERVALS'", the derivative's build parameter that 1.0 lacks). Release 1.0's own testbench was therefore given the same two lines and variables at the same places. Its workload task is otherwise the same as the current one. Its workload run passed in both power runs ("workload: 4200 keys, 4200 results, 3272 commands, largest latency 17, 0 errors", then BENCH PASS) and printed both figures.

As win-00 sets out, a top's power check counts its partitions only from a partition run that says PASS, and a partition run with ``--only`` says PARTIAL. Each top was therefore run twice. The run on its own configuration counts the partitions at nothing. The block run uses a copy of the configuration under ``build/`` that states ``power.macro_mw.field_tree`` as the window power of the same release's partition run, so every top counts its own partition. ``scripts/power_window.py check --period 0.943`` passed on every run below, and ``scripts/power_breakdown.py`` adds up to the sign-off figure within 0.01 mW on every partition run and block run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Whole-run mean (mW)
     - Window (mW)
     - IR drop, window
     - Top's own run, partitions at nothing
   * - 1.0
     - ``field_tree``
     - 17.37
     - 22.77
     - 0.213%, 1.49 mV
     -
   * - 1.0
     - ``classifier``, block
     - 108.07
     - 135.10
     - 1.043%, 7.30 mV
     - 44.03 mW, 0.837%, 5.86 mV
   * - 1.2
     - ``field_tree``
     - 17.41
     - 22.84
     - 0.169%, 1.18 mV
     -
   * - 1.2
     - ``classifier``, block
     - 109.60
     - 136.77
     - 1.061%, 7.43 mV
     - 45.43 mW, 0.865%, 6.05 mV
   * - 1.3
     - ``field_tree``
     - 17.41
     - 22.94
     - 0.165%, 1.16 mV
     -
   * - 1.3
     - ``classifier``, block
     - 107.48
     - 134.94
     - 1.067%, 7.47 mV
     - 43.19 mW, 0.828%, 5.80 mV
   * - 1.2
     - ``field_tree_2k``
     - 11.68
     - 16.52
     - 0.155%, 1.08 mV
     -
   * - 1.2
     - ``classifier_2k``, block
     - 84.68
     - 109.27
     - 0.925%, 6.48 mV
     - 43.20 mW, 0.887%, 6.21 mV
   * - 1.3
     - ``field_tree_2k``
     - 11.72
     - 16.50
     - 0.173%, 1.21 mV
     -
   * - 1.3
     - ``classifier_2k``, block
     - 84.90
     - 109.21
     - 0.974%, 6.82 mV
     - 43.19 mW, 0.936%, 6.55 mV

Every window is 3,772.0 ns, 4,000 cycles of 0.943 ns. In releases 1.2 and 1.3 it runs from 497,831.861 ns (4,096 build) and from 328,936.789 ns (derivative), and in release 1.0 from 497,557.448 ns, since release 1.0's testbench reaches the workload 274.4 ns sooner. Release 1.0's whole-run figures are the means in its release run's reports (17.37 and 108.07 mW over 501,363.877 ns), and no power by part exists for that run.

At the peak the three releases of the 4,096 block lie within 1.83 mW of each other: 135.10 mW for release 1.0, 136.77 mW for release 1.2 and 134.94 mW for release 1.3. Release 1.3 stays under release 1.0 at the peak by 0.16 mW, against 0.59 mW on the whole-run means. In the derivative release 1.3 draws 109.21 mW at the peak against release 1.2's 109.27 mW, so the order of the whole-run means (84.90 against 84.68 mW, open in ``signoff/pending``) is reversed in the window.

Power by part
-------------

The rows are those of rec-00, from ``scripts/power_breakdown.py`` with ``--build build`` on each partition's window run and each top's block run. The last row repeats the whole-run mean of the same level for comparison.

.. list-table:: ``field_tree`` at the peak window by part (mW)
   :header-rows: 1

   * - Part
     - 1.0, instances
     - 1.0, mW
     - 1.2, instances
     - 1.2, mW
     - 1.3, instances
     - 1.3, mW
   * - clock network
     - 312
     - 1.64
     - 387
     - 1.67
     - 372
     - 1.67
   * - registers
     - 4,461
     - 5.13
     - 4,461
     - 5.11
     - 4,461
     - 5.13
   * - hold buffers
     - 3,233
     - 0.15
     - 3,334
     - 0.16
     - 3,573
     - 0.20
   * - repair buffers
     - 1,613
     - 0.49
     - 1,620
     - 0.49
     - 1,628
     - 0.53
   * - port buffers
     - 345
     - 0.04
     - 345
     - 0.04
     - 345
     - 0.04
   * - other logic
     - 9,740
     - 2.37
     - 9,740
     - 2.40
     - 9,796
     - 2.41
   * - spare cells
     - 0
     - 0.00
     - 396
     - 0.00
     - 396
     - 0.00
   * - memories
     - 5
     - 12.93
     - 5
     - 12.93
     - 5
     - 12.93
   * - fill, decap and tap cells
     - 42,084
     - 0.00
     - 42,323
     - 0.00
     - 42,097
     - 0.00
   * - leakage, every instance
     - 61,793
     - 0.02
     - 62,611
     - 0.02
     - 62,673
     - 0.03
   * - total
     - 61,793
     - 22.77
     - 62,611
     - 22.84
     - 62,673
     - 22.94
   * - whole-run mean, total
     -
     - 17.37
     -
     - 17.41
     -
     - 17.41

.. list-table:: ``classifier`` at the peak window by part, the block (mW)
   :header-rows: 1

   * - Part
     - 1.0, instances
     - 1.0, mW
     - 1.2, instances
     - 1.2, mW
     - 1.3, instances
     - 1.3, mW
   * - clock network
     - 586
     - 2.92
     - 568
     - 3.10
     - 506
     - 2.71
   * - registers
     - 4,530
     - 7.01
     - 4,530
     - 7.03
     - 4,530
     - 7.02
   * - hold buffers
     - 6,809
     - 1.92
     - 8,044
     - 3.09
     - 6,307
     - 1.74
   * - repair buffers
     - 9,359
     - 9.22
     - 9,612
     - 9.44
     - 9,448
     - 8.99
   * - port buffers
     - 1,608
     - 1.00
     - 1,605
     - 0.87
     - 1,599
     - 0.74
   * - other logic
     - 12,412
     - 1.64
     - 12,392
     - 1.58
     - 12,428
     - 1.66
   * - spare cells
     - 0
     - 0.00
     - 737
     - 0.00
     - 737
     - 0.00
   * - memories
     - 4
     - 20.21
     - 4
     - 20.21
     - 4
     - 20.21
   * - partitions
     - 4
     - 91.07
     - 4
     - 91.35
     - 4
     - 91.75
   * - fill, decap and tap cells
     - 116,985
     - 0.00
     - 117,419
     - 0.00
     - 119,016
     - 0.00
   * - leakage, every instance
     - 152,297
     - 0.11
     - 154,915
     - 0.09
     - 154,579
     - 0.10
   * - total
     - 152,297
     - 135.10
     - 154,915
     - 136.77
     - 154,579
     - 134.94
   * - whole-run mean, total
     -
     - 108.07
     -
     - 109.60
     -
     - 107.48

The partition draws the same in the three releases to within 0.17 mW. Its registers, memories and other logic are equal to within 0.04 mW, and release 1.3's hold and repair buffers and clock network draw 0.12 mW more than release 1.0's. Each top counts four copies, so release 1.3's partitions add 0.68 mW over release 1.0's. The top's own cells make up the rest. Release 1.3's top draws 0.84 mW less than release 1.0's, spread over its clock network (2.71 against 2.92 mW), port buffers (0.74 against 1.00 mW), repair buffers (8.99 against 9.22 mW) and hold buffers (1.74 against 1.92 mW). Release 1.2's top draws the most, with 8,044 hold buffers at 3.09 mW.

.. list-table:: ``field_tree_2k`` at the peak window by part (mW)
   :header-rows: 1

   * - Part
     - 1.2, instances
     - 1.2, mW
     - 1.3, instances
     - 1.3, mW
   * - clock network
     - 265
     - 1.38
     - 281
     - 1.43
   * - registers
     - 4,293
     - 4.77
     - 4,293
     - 4.69
   * - hold buffers
     - 3,283
     - 0.15
     - 3,631
     - 0.19
   * - repair buffers
     - 1,314
     - 0.33
     - 1,206
     - 0.28
   * - port buffers
     - 341
     - 0.04
     - 341
     - 0.03
   * - other logic
     - 8,290
     - 2.08
     - 8,378
     - 2.13
   * - spare cells
     - 352
     - 0.00
     - 352
     - 0.00
   * - memories
     - 3
     - 7.75
     - 3
     - 7.73
   * - fill, decap and tap cells
     - 32,900
     - 0.00
     - 32,774
     - 0.00
   * - leakage, every instance
     - 51,041
     - 0.01
     - 51,259
     - 0.01
   * - total
     - 51,041
     - 16.52
     - 51,259
     - 16.50
   * - whole-run mean, total
     -
     - 11.68
     -
     - 11.72

.. list-table:: ``classifier_2k`` at the peak window by part, the block (mW)
   :header-rows: 1

   * - Part
     - 1.2, instances
     - 1.2, mW
     - 1.3, instances
     - 1.3, mW
   * - clock network
     - 523
     - 2.61
     - 504
     - 2.76
   * - registers
     - 4,530
     - 6.87
     - 4,530
     - 6.86
   * - hold buffers
     - 6,362
     - 2.10
     - 6,529
     - 2.00
   * - repair buffers
     - 10,750
     - 8.78
     - 10,597
     - 8.74
   * - port buffers
     - 1,615
     - 1.08
     - 1,610
     - 1.08
   * - other logic
     - 11,802
     - 1.43
     - 11,873
     - 1.44
   * - spare cells
     - 704
     - 0.00
     - 704
     - 0.00
   * - memories
     - 4
     - 20.23
     - 4
     - 20.23
   * - partitions
     - 4
     - 66.06
     - 4
     - 66.02
   * - fill, decap and tap cells
     - 95,078
     - 0.00
     - 95,731
     - 0.00
   * - leakage, every instance
     - 131,372
     - 0.09
     - 132,086
     - 0.08
   * - total
     - 131,372
     - 109.27
     - 132,086
     - 109.21
   * - whole-run mean, total
     -
     - 84.68
     -
     - 84.90

In the derivative the two releases differ by 0.06 mW at the block. Release 1.3's top has 167 more hold buffers than release 1.2's but they draw 0.10 mW less in the window, while its clock network draws 0.15 mW more (the BUFx16f trunk named in README, section Status). Each partition of release 1.3 draws 0.01 mW less (16.504 against 16.516 mW).

What was not run
----------------

Only the power and IR checks ran, and every verdict is PARTIAL. The block figures rest on the configuration copies that state each partition's window power. Release 1.0 ran its own testbench with the two added lines, not the current one, and no whole-run power by part exists for it. Release 1.0's layouts were rebuilt from its commit, and only their final DEFs were compared with the recorded ones. Their GDS files differ in bytes and were not read by these checks. Every partition run names ``u_field_0``, as the design files do, and the other 32-bit field was not measured on the old layouts. The memories' power is the configuration's per-instance estimate, glitch power is left out, and all power is at TT.
