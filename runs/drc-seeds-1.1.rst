DRC seed runs of release 1.1
============================

Sign-off's drc group draws its 10 um windows by a seed: 45 of the partition's 225 windows and 258 of the top's 1,290 in each run. Beside the draw of the whole sign-off runs ft-09 and top-so4, the group was run with seeds 1 to 4 at each level on the release layouts, each run in its own output folder::

  signoff run signoff/field_tree.toml --only drc --seed N --out build/signoff/field_tree_drc_seedN
  signoff run signoff/classifier.toml --only drc --seed N --out build/signoff/classifier_drc_seedN

The markers were counted by rule from each run's marker list with ``scripts/drc_markers.py``. Every marker of these runs lies in a rule that stock blocks also break, which the command does not judge; no marker fell in a rule that stock blocks keep clean, so no fix was needed.

Partition
---------

The four seed runs ran on the layout of ft-09 (one core each, 20 to 21 minutes).

.. list-table:: Partition runs
   :header-rows: 1

   * - Run
     - Windows
     - Verdict
     - Markers in judged rules
     - Markers in rules that stock blocks also break
   * - whole run ft-09
     - 45 of 225
     - pass
     - 0
     - 19,407
   * - seed 1
     - 45 of 225
     - pass
     - 0
     - 18,609
   * - seed 2
     - 45 of 225
     - pass
     - 0
     - 17,942
   * - seed 3
     - 45 of 225
     - pass
     - 0
     - 18,200
   * - seed 4
     - 45 of 225
     - pass
     - 0
     - 18,651

.. list-table:: Partition markers by rule
   :header-rows: 1

   * - Rule
     - ft-09
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - Rule
     - whole run ft-09
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - V4.M5.AUX.2
     - 8474
     - 7907
     - 7864
     - 7840
     - 7916
   * - V2.M3.AUX.2
     - 4185
     - 3797
     - 3750
     - 3693
     - 3855
   * - M1.S.2
     - 2674
     - 2729
     - 2463
     - 2562
     - 2771
   * - LIG.S.4-5
     - 2689
     - 2722
     - 2447
     - 2548
     - 2757
   * - M4.S.5
     - 1186
     - 1217
     - 1261
     - 1309
     - 1141
   * - LIG.LISD.S.7
     - 112
     - 138
     - 86
     - 140
     - 120
   * - V0.S.1
     - 28
     - 36
     - 29
     - 43
     - 32
   * - M4.S.3
     - 33
     - 31
     - 25
     - 33
     - 28
   * - M4.S.4
     - 15
     - 21
     - 17
     - 21
     - 20
   * - GATE.S.1
     - 11
     - 11
     - 0
     - 11
     - 11
   * - all markers
     - 19407
     - 18609
     - 17942
     - 18200
     - 18651

Top
---

The four seed runs ran on the layout of top-so4 (two cores each, 83 to 86 minutes, partly beside the release run).

.. list-table:: Top runs
   :header-rows: 1

   * - Run
     - Windows
     - Verdict
     - Markers in judged rules
     - Markers in rules that stock blocks also break
   * - whole run top-so4
     - 258 of 1,290
     - pass
     - 0
     - 560,919
   * - seed 1
     - 258 of 1,290
     - pass
     - 0
     - 547,834
   * - seed 2
     - 258 of 1,290
     - pass
     - 0
     - 558,710
   * - seed 3
     - 258 of 1,290
     - pass
     - 0
     - 558,542
   * - seed 4
     - 258 of 1,290
     - pass
     - 0
     - 554,013

.. list-table:: Top markers by rule
   :header-rows: 1

   * - Rule
     - top-so4
     - seed 1
     - seed 2
     - seed 3
     - seed 4
   * - V7.M8.AUX.2
     - 302,136
     - 297,585
     - 299,189
     - 302,111
     - 304,015
   * - V6.M7.AUX.2
     - 107,753
     - 107,314
     - 107,222
     - 107,528
     - 107,311
   * - V5.M6.AUX.2
     - 68,546
     - 64,939
     - 69,845
     - 67,754
     - 63,444
   * - V4.M5.AUX.2
     - 47,833
     - 44,481
     - 48,227
     - 46,930
     - 44,496
   * - V2.M3.AUX.2
     - 15,926
     - 15,288
     - 15,637
     - 15,491
     - 15,922
   * - M1.S.2
     - 6,417
     - 6,270
     - 6,174
     - 6,456
     - 6,446
   * - LIG.S.4-5
     - 6,390
     - 6,221
     - 6,150
     - 6,431
     - 6,403
   * - M4.S.5
     - 3,812
     - 3,757
     - 4,000
     - 3,857
     - 3,991
   * - M5.S.5
     - 1,092
     - 1,110
     - 1,192
     - 1,072
     - 1,122
   * - LIG.LISD.S.7
     - 520
     - 408
     - 558
     - 420
     - 440
   * - GATE.S.1
     - 242
     - 252
     - 253
     - 264
     - 198
   * - V0.S.1
     - 142
     - 109
     - 151
     - 120
     - 119
   * - M4.S.3
     - 83
     - 71
     - 82
     - 75
     - 78
   * - M4.S.4
     - 27
     - 29
     - 30
     - 33
     - 28
   * - all markers
     - 560,919
     - 547,834
     - 558,710
     - 558,542
     - 554,013
