win-00: release 1.3 at the peak window
======================================

Every power figure of releases 1.0 to 1.3 is a mean over the whole workload run, which spends about 99% of its time on start-up and on loading the tables over the ring. The peak is the stretch of 4,000 back-to-back key cycles with no ring write pending, on which the testbench measures the lookup rate. The testbench now prints its first and last clock edge in ns (``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``), and each level's ``[power]`` names them as ``from_ns`` and ``to_ns``. This record gives release 1.3's figures in that window, which are the "before" figures of the next release.

Nothing was rebuilt. The layouts are those of the release run rel-1.3 (commit 95fc92b). The release's sign-off configurations were given the three window keys, and its testbench was replaced by the current one, which differs from it only by the two printed figures and the two variables behind them, so the stimulus is the same. ``signoff run signoff/LEVEL.toml --only power,ir`` (sign-off command 1.6d) was run on the partition of each build and then on its top. The whole-run figures are those of rel-1.3's own sign-off folders.

Window and check
----------------

.. list-table::
   :header-rows: 1

   * - Build
     - Window (ns)
     - Workload run (ns)
     - Share of the run
   * - 4,096
     - 497,831.861 to 501,603.861
     - 501,633.877
     - 0.75%, 4,000 cycles
   * - 2,048 derivative
     - 328,936.789 to 332,708.789
     - 332,738.877
     - 1.13%, 4,000 cycles

The window closes about 30 ns before the end of the run, after which the keys stop. ``python3 scripts/power_window.py check --run build/signoff/LEVEL --period 0.943`` passed at all four levels and on both block runs described below. At ``field_tree`` it printed::

  window 497831.861 to 501603.861 ns: 3772.000 ns, 4000.0 periods
  power run's workload 3772.000 ns
  key_in_valid: high 100.0000% of the workload, low for 0.000 ns, 0.0 toggles
  window check passed

The other levels printed the same lines with their own window.

Partitions in the top's run
---------------------------

The top's power check counts each partition at its own run's power only when that run says PASS. A partition run with ``--only`` says PARTIAL, so the top's window runs counted the four partitions at nothing and noted "the power of field_tree, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything". Both came to 43.19 mW (43.186 and 43.195 mW), which is the top's own cells and its four rule memories. ``scripts/power_breakdown.py`` adds each partition's reported power and so fails on these runs, for example "the rows add up to 134.9373 mW, the sign-off report has 43.1864 mW".

The block figures were therefore taken from a second run of each top, ``--only power,ir --out build/window_block/LEVEL``, on a copy of its configuration under ``build/`` whose ``[power]`` states ``macro_mw.field_tree`` as the window power of the partition's run (22.937721 mW and 16.504392 mW). This counts each partition as a passing partition run would, and the top's IR check then carries the partitions' current as well. The copies are not part of the project. The top's own rows are the same in both runs, because the activity is the same (43.186 + 4 x 22.938 = 134.937 mW).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict, window run
     - Power, whole run (mW)
     - Power, window (mW)
     - IR drop, whole run
     - IR drop, window
   * - ``field_tree``
     - PARTIAL, power and ir passed
     - 17.41
     - 22.94
     - 0.149%, 1.04 mV
     - 0.165%, 1.16 mV
   * - ``classifier``, block
     - PARTIAL, power and ir passed
     - 107.48
     - 134.94
     - 0.995%, 6.97 mV
     - 1.067%, 7.47 mV
   * - ``classifier``, partitions counted at nothing
     - PARTIAL, power and ir passed
     -
     - 43.19
     -
     - 0.828%, 5.80 mV
   * - ``field_tree_2k``
     - PARTIAL, power and ir passed
     - 11.72
     - 16.50
     - 0.151%, 1.05 mV
     - 0.173%, 1.21 mV
   * - ``classifier_2k``, block
     - PARTIAL, power and ir passed
     - 84.90
     - 109.21
     - 0.900%, 6.30 mV
     - 0.974%, 6.82 mV
   * - ``classifier_2k``, partitions counted at nothing
     - PARTIAL, power and ir passed
     -
     - 43.19
     -
     - 0.936%, 6.55 mV

The workload is 3,772.0 ns in every window run against 501,633.877 ns and 332,738.877 ns in the whole runs. At the peak the 4,096 block draws 134.94 mW, 26% above its whole-run mean of 107.48 mW, and the derivative draws 109.21 mW, 29% above 84.90 mW. The bounds on the block power in README, section Status (108.07 mW and 84.7 mW), were set against whole-run means. The drops stay within the specification's 0.4% for the partition and 2.0% for the top.

Power by part
-------------

The parts are those of rec-00, from ``scripts/power_breakdown.py`` on each sign-off folder with ``--build build``. The whole-run rows come from rel-1.3's folders, and the tops' whole-run rows were taken before the window runs replaced the partitions' reports that they read. The window rows of the tops come from the block runs.

.. list-table:: Power of release 1.3 by part, 4,096 build (mW)
   :header-rows: 1

   * - Part
     - ``field_tree`` instances
     - ``field_tree`` whole run
     - ``field_tree`` window
     - ``classifier`` instances
     - ``classifier`` whole run
     - ``classifier`` window
   * - clock network
     - 372
     - 1.67
     - 1.67
     - 506
     - 2.72
     - 2.71
   * - registers
     - 4,461
     - 3.07
     - 5.13
     - 4,530
     - 5.60
     - 7.02
   * - hold buffers
     - 3,573
     - 0.00
     - 0.20
     - 6,307
     - 1.47
     - 1.74
   * - repair buffers
     - 1,628
     - 0.01
     - 0.53
     - 9,448
     - 7.93
     - 8.99
   * - port buffers
     - 345
     - 0.00
     - 0.04
     - 1,599
     - 0.58
     - 0.74
   * - other logic
     - 9,796
     - 0.03
     - 2.41
     - 12,428
     - 0.24
     - 1.66
   * - spare cells
     - 396
     - 0.00
     - 0.00
     - 737
     - 0.00
     - 0.00
   * - memories
     - 5
     - 12.60
     - 12.93
     - 4
     - 19.21
     - 20.21
   * - partitions
     -
     -
     -
     - 4
     - 69.65
     - 91.75
   * - fill, decap and tap cells
     - 42,097
     - 0.00
     - 0.00
     - 119,016
     - 0.00
     - 0.00
   * - leakage, every instance
     - 62,673
     - 0.03
     - 0.03
     - 154,579
     - 0.08
     - 0.10
   * - total
     - 62,673
     - 17.41
     - 22.94
     - 154,579
     - 107.48
     - 134.94

.. list-table:: Power of release 1.3 by part, 2,048 derivative (mW)
   :header-rows: 1

   * - Part
     - ``field_tree_2k`` instances
     - ``field_tree_2k`` whole run
     - ``field_tree_2k`` window
     - ``classifier_2k`` instances
     - ``classifier_2k`` whole run
     - ``classifier_2k`` window
   * - clock network
     - 281
     - 1.43
     - 1.43
     - 504
     - 2.77
     - 2.76
   * - registers
     - 4,293
     - 2.83
     - 4.69
     - 4,530
     - 5.57
     - 6.86
   * - hold buffers
     - 3,631
     - 0.00
     - 0.19
     - 6,529
     - 1.66
     - 2.00
   * - repair buffers
     - 1,206
     - 0.01
     - 0.28
     - 10,597
     - 7.57
     - 8.74
   * - port buffers
     - 341
     - 0.00
     - 0.03
     - 1,610
     - 0.91
     - 1.08
   * - other logic
     - 8,378
     - 0.03
     - 2.13
     - 11,873
     - 0.26
     - 1.44
   * - spare cells
     - 352
     - 0.00
     - 0.00
     - 704
     - 0.00
     - 0.00
   * - memories
     - 3
     - 7.40
     - 7.73
     - 4
     - 19.21
     - 20.23
   * - partitions
     -
     -
     -
     - 4
     - 46.89
     - 66.02
   * - fill, decap and tap cells
     - 32,774
     - 0.00
     - 0.00
     - 95,731
     - 0.00
     - 0.00
   * - leakage, every instance
     - 51,259
     - 0.01
     - 0.01
     - 132,086
     - 0.05
     - 0.08
   * - total
     - 51,259
     - 11.72
     - 16.50
     - 132,086
     - 84.90
     - 109.21

In both partitions the rise comes from the registers (3.07 to 5.13 mW, and 2.83 to 4.69 mW in the derivative) and from the logic between them. Other logic, hold, repair and port buffers draw 0.04 mW over the whole run and 3.18 mW (2.63 mW) in the window. The clock network keeps its figure because the clock runs in every cycle of both. The memories gain 0.33 mW over their per-instance figures from their pins. At the tops the partitions account for 22.10 of the 27.46 mW that the 4,096 block gains, and for 19.13 of 24.31 mW in the derivative. The top's own rows change less, since ``pay_in_data`` toggles in half the cycles over the whole run as well, so its repair buffers and registers are busy in both.

Activity
--------

``python3 scripts/power_window.py compare --whole WHOLE --window build/signoff/LEVEL --period 0.943`` set each level's activity over the whole run (rel-1.3's ``activity/activity.tcl``) beside the window's. The pin names were first looked up in ``activity.tcl``. At the partitions the level-0 compare is the cone of logic that feeds the ``child0_e2[*]`` registers, traced in the routed netlist ``build/signoff/LEVEL/layout/final.v`` (``--cone 'level-0 compare=child0_e2\[\d\]\$_DFF_P_'``), which equals the one of the whole run. Toggles are counted in a cycle of 0.943 ns, and "high" is the share of the time at 1, both as means over the pins.

.. list-table:: Activity of ``classifier``, whole run and window
   :header-rows: 1

   * - Pins
     - Count
     - Toggles a cycle, whole run
     - Toggles a cycle, window
     - High, whole run
     - High, window
   * - ``key_in_valid``
     - 1
     - 0.0000
     - 0.0000
     - 0.0079
     - 1.0000
   * - ``key_in_data``
     - 128
     - 0.0039
     - 0.4926
     - 0.0039
     - 0.4893
   * - ``pay_in_data``
     - 576
     - 0.5000
     - 0.5005
     - 0.5000
     - 0.5000
   * - ``ring_in_valid``
     - 1
     - 0.0370
     - 0.0000
     - 0.6282
     - 0.0000
   * - rule memories, ``ce_in``
     - 4
     - 0.0048
     - 0.4956
     - 0.0092
     - 0.5000
   * - ``u_rule.u_rule_ram0.u_ram.rd_out``
     - 256
     - 0.0031
     - 0.3436
     - 0.4717
     - 0.4234

.. list-table:: Activity of ``field_tree``, whole run and window
   :header-rows: 1

   * - Pins
     - Count
     - Toggles a cycle, whole run
     - Toggles a cycle, window
     - High, whole run
     - High, window
   * - ``key_in_valid``
     - 1
     - 0.0000
     - 0.0000
     - 0.0079
     - 1.0000
   * - level-1 word registers, ``CLK``
     - 1,864
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - memories, ``ce_in``
     - 5
     - 0.0039
     - 0.3950
     - 0.0092
     - 0.6000
   * - ``u_level2.u_ram.rd_out``
     - 256
     - 0.0036
     - 0.4457
     - 0.5033
     - 0.4538
   * - level-0 compare, logic outputs
     - 371
     - 0.0023
     - 0.2946
     - 0.1002
     - 0.4248

.. list-table:: Activity of ``classifier_2k``, whole run and window
   :header-rows: 1

   * - Pins
     - Count
     - Toggles a cycle, whole run
     - Toggles a cycle, window
     - High, whole run
     - High, window
   * - ``key_in_valid``
     - 1
     - 0.0000
     - 0.0000
     - 0.0119
     - 1.0000
   * - ``key_in_data``
     - 128
     - 0.0059
     - 0.4917
     - 0.0059
     - 0.4893
   * - ``pay_in_data``
     - 576
     - 0.5000
     - 0.5003
     - 0.5000
     - 0.4995
   * - ``ring_in_valid``
     - 1
     - 0.0367
     - 0.0000
     - 0.6251
     - 0.0000
   * - rule memories, ``ce_in``
     - 4
     - 0.0073
     - 0.4991
     - 0.0139
     - 0.5000
   * - ``u_rule.u_rule_ram0.u_ram.rd_out``
     - 256
     - 0.0047
     - 0.3388
     - 0.4711
     - 0.4146

.. list-table:: Activity of ``field_tree_2k``, whole run and window
   :header-rows: 1

   * - Pins
     - Count
     - Toggles a cycle, whole run
     - Toggles a cycle, window
     - High, whole run
     - High, window
   * - ``key_in_valid``
     - 1
     - 0.0000
     - 0.0000
     - 0.0119
     - 1.0000
   * - level-1 word registers, ``CLK``
     - 1,864
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - memories, ``ce_in``
     - 3
     - 0.0010
     - 0.0000
     - 0.0179
     - 1.0000
   * - ``u_level2.u_ram.rd_out``
     - 256
     - 0.0054
     - 0.4455
     - 0.5031
     - 0.4539
   * - level-0 compare, logic outputs
     - 168
     - 0.0039
     - 0.3296
     - 0.0686
     - 0.4073

A key is taken in every cycle of the window, against 0.79% of the whole run (1.19% in the derivative), and the ring is idle in the window while ``ring_in_valid`` is high for 63% of the whole run. The key bits, the rule memories' chip enables and the read data toggle about a hundred times as often in the window. The level-1 word registers sit behind clock gates that open only for a table write, so their clock pins pulse once in the whole run (two toggles in 501.6 us, which rounds to 0.0000 a cycle) and never in the window. The chip enables of the 4,096 partition's five memories are high for 60% of the window on average, while the derivative's three memories are enabled throughout it.

Window laid over the table load
-------------------------------

The window check was run on a power run whose window lies in the table load. A copy of ``signoff/field_tree_2k.toml`` under ``build/window_bad_config/`` names fixed times, ``from_ns = 100000.0`` and ``to_ns = 103772.0``, and was run from the clone's root with ``--only power --out build/window_bad/field_tree_2k``. The power check passed at 11.675 mW ("activity is counted from 100000 to 103772 ns of the run's 332739"). In that stretch the partition's ``cfg_word`` pins toggle 4.8 times each and ``key_in_valid`` stays low. The window check failed as it must::

  window 328936.789 to 332708.789 ns: 3772.000 ns, 4000.0 periods
  power run's workload 3772.000 ns
  key_in_valid: high 0.0000% of the workload, low for 3772.000 ns, 0.0 toggles
  FAIL: key_in_valid is not high in every cycle of the window

Note that the length test passes here, because the fixed window is as long as the marked one. The check names the marked window in its first line and finds the fault in the activity.

What was not run
----------------

Only the power and IR checks were run, so every verdict is PARTIAL and nothing here is signed off. The first window run of ``classifier`` ended in an error because the compiler of its gate-level simulation was killed for want of memory ("c++: fatal error: Killed signal terminated program cc1plus") while other runs shared the machine. It was run again unchanged and passed. The block figures rest on the configuration copies with the stated partition power. A passing whole sign-off of each partition in the window would give the same count without them, and was not run. The power is that of ``u_field_0``, which the design files name, and the other 32-bit field was not measured on these layouts. The limits of rec-00 still hold: the memories' power is the per-instance estimate of the configuration, glitch power is left out, and power was measured at TT only.
