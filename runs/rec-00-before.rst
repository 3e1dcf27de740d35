rec-00: clock, hold and power figures of release 1.2
====================================================

These are the figures that the recovery pass on the clock trees, hold repair and power starts from. Nothing was built or signed off for them. Three new scripts read the build folder of the release run rel-1.2, whose layouts are those of ft-09, top-so4, ft2k-01 and top2k-02. ``scripts/power_breakdown.py`` splits each level's sign-off power (``power/instances.tsv`` and ``report.json`` in ``build/signoff/LEVEL``) by the part that each cell plays in the routed DEF that sign-off reads. ``scripts/hold_classes.py`` traces every hold buffer through the routed netlist that sign-off wrote from the same DEF (``layout/final.v``). ``scripts/tree_figures.py`` takes the tree levels and latency from the tree builder's log (``4_1_cts.log``) and the flops' insertion delays and skew at SS and FF from the clock check's figures (``build/own/clock`` and ``build/own_2k/clock``). The "after" figures of the pass must come from the same three scripts.

Each script has a self-test on a made-up level in tests/recovery (``python3 tests/recovery/selftest.py power``, ``hold`` or ``tree``). It passes the good level and fails each broken one, for example a per-instance table with a row removed, a buffer of unknown origin, a hold buffer that reaches no endpoint and a tree builder's log without the level line. All three self-tests passed, and all three scripts passed on the four released levels.

Power
-----

The figures are sign-off's, at TT on the workload run. Every row but leakage holds internal and switching power, and the leakage row is the leakage of every instance. The clock network is every cell whose output drives a net that the DEF marks as a clock net: tree buffers, clock gates, the partition's memory clock buffers, the top's rule memory clock buffers and partition delay buffers. Spare flops count with the spare cells, not the registers. Hold buffers are the instances named ``hold*``. Repair buffers are the buffers and inverters that design and timing repair added (``rebuffer``, ``load_slew``, ``max_length``, ``wire`` and ``remap``), and the port buffers (``input``, ``output`` and the top's ``ring_rst_n_port``) are a row of their own. The ``remap`` cells that are gates count as other logic (48 at the 4,096 top, 10 in the derivative partition and 22 at the derivative top). A memory adds its per-instance power from the sign-off configuration (2.2 mW ``fakeram7_64x256``, 2.6 mW ``fakeram_256x128``, 4.8 mW ``fakeram7_256x256``), and a partition adds its own run's sign-off power, leakage included. The rows add up to sign-off's power within 0.01 mW at every level, which the script requires.

.. list-table:: Power, 4,096 build (mW)
   :header-rows: 1

   * - Part
     - ``field_tree`` instances
     - ``field_tree``
     - ``classifier`` instances
     - ``classifier``
   * - clock network
     - 387
     - 1.67
     - 568
     - 3.11
   * - registers
     - 4,461
     - 3.07
     - 4,530
     - 5.61
   * - hold buffers
     - 3,334
     - 0.00
     - 8,044
     - 2.72
   * - repair buffers
     - 1,620
     - 0.01
     - 9,612
     - 8.31
   * - port buffers
     - 345
     - 0.00
     - 1,605
     - 0.70
   * - other logic
     - 9,740
     - 0.03
     - 12,392
     - 0.22
   * - spare cells
     - 396
     - 0.00
     - 737
     - 0.00
   * - memories
     - 5
     - 12.60
     - 4
     - 19.21
   * - partitions
     -
     -
     - 4
     - 69.66
   * - fill, decap and tap cells
     - 42,323
     - 0.00
     - 117,419
     - 0.00
   * - leakage, every instance
     - 62,611
     - 0.03
     - 154,915
     - 0.07
   * - total (for ``classifier`` the block)
     - 62,611
     - 17.41
     - 154,915
     - 109.60

.. list-table:: Power, 2,048 derivative (mW)
   :header-rows: 1

   * - Part
     - ``field_tree_2k`` instances
     - ``field_tree_2k``
     - ``classifier_2k`` instances
     - ``classifier_2k``
   * - clock network
     - 265
     - 1.38
     - 523
     - 2.61
   * - registers
     - 4,293
     - 2.83
     - 4,530
     - 5.59
   * - hold buffers
     - 3,283
     - 0.00
     - 6,362
     - 1.70
   * - repair buffers
     - 1,314
     - 0.01
     - 10,750
     - 7.59
   * - port buffers
     - 341
     - 0.00
     - 1,615
     - 0.91
   * - other logic
     - 8,290
     - 0.03
     - 11,802
     - 0.28
   * - spare cells
     - 352
     - 0.00
     - 704
     - 0.00
   * - memories
     - 3
     - 7.40
     - 4
     - 19.21
   * - partitions
     -
     -
     - 4
     - 46.72
   * - fill, decap and tap cells
     - 32,900
     - 0.00
     - 95,078
     - 0.00
   * - leakage, every instance
     - 51,041
     - 0.02
     - 131,372
     - 0.07
   * - total (for ``classifier_2k`` the block)
     - 51,041
     - 11.68
     - 131,372
     - 84.68

The partition row of each top is four times the partition's own total (17.41 and 11.68 mW), which holds the partition's memories and leakage, so the top's leakage row covers the top's cells alone. In both tops the repair buffers draw more than the registers, and the hold buffers draw 2.72 and 1.70 mW. In both partitions the logic draws little on the partition's workload (other logic 0.03 mW), and the 3,334 and 3,283 hold buffers draw 0.003 and 0.004 mW in all.

Hold buffers
------------

A hold buffer is walked forward through buffers to its endpoints and back through buffers to its driver. Where the walk meets a gate, it carries on through the gate's logic cone, forward to the endpoints and back to the start points. Each pair of start and endpoint is then put in one class by these rules, taken in order:

#. an endpoint that is a flop's ``SI`` pin, a ``scan_out`` port or a partition's ``scan_in`` pin makes a scan shift path
#. a start at an input port makes an input path (at the top ``key_in_valid``, ``key_in_data`` and ``pay_in_data`` are key and payload inputs, every other port an other input port, and in the partition every input port is an input from the top)
#. a start at a partition's output pin makes a partition output into the top
#. a start or endpoint in ``u_payload.stage1`` or ``u_payload.stage2`` makes a payload stage path
#. a start and endpoint whose clocks trace back to different ports (``clk`` and ``ring_clk``) make a ring crossing
#. every other pair is an other register path

So the 3,833 buffers from ``pay_in_data`` to the first payload stage count as key and payload inputs, and the payload stage paths of the 4,096 top are the 819 buffers from the second stage to ``pay_out_data``. A buffer whose pairs fall in one class counts in that class alone. A buffer whose pairs fall in several classes counts once in the shared column of each, and once in the row of shared buffers, so the column of single-class buffers and that row add up to every ``hold*`` instance, which the script requires.

.. list-table:: Hold buffers by class, 4,096 build
   :header-rows: 1

   * - Class
     - ``field_tree``, this class only
     - ``field_tree``, shared
     - ``classifier``, this class only
     - ``classifier``, shared
   * - key and payload inputs (partition: its input ports)
     - 938
     - 3
     - 4,438
     - 96
   * - other input ports
     - 0
     - 0
     - 138
     - 3
   * - payload stages
     - 0
     - 0
     - 819
     - 0
   * - partition outputs into the top
     - 0
     - 0
     - 33
     - 16
   * - scan shift
     - 2,293
     - 15
     - 414
     - 21
   * - ring crossings
     - 0
     - 0
     - 0
     - 0
   * - other register paths
     - 85
     - 18
     - 2,066
     - 136
   * - buffers serving more than one class
     -
     - 18
     -
     - 136
   * - total
     - 3,334
     -
     - 8,044
     -

.. list-table:: Hold buffers by class, 2,048 derivative
   :header-rows: 1

   * - Class
     - ``field_tree_2k``, this class only
     - ``field_tree_2k``, shared
     - ``classifier_2k``, this class only
     - ``classifier_2k``, shared
   * - key and payload inputs (partition: its input ports)
     - 825
     - 5
     - 3,757
     - 81
   * - other input ports
     - 0
     - 0
     - 300
     - 6
   * - payload stages
     - 0
     - 0
     - 0
     - 0
   * - partition outputs into the top
     - 0
     - 0
     - 91
     - 94
   * - scan shift
     - 2,158
     - 79
     - 319
     - 10
   * - ring crossings
     - 0
     - 0
     - 0
     - 0
   * - other register paths
     - 216
     - 84
     - 1,704
     - 191
   * - buffers serving more than one class
     -
     - 84
     -
     - 191
   * - total
     - 3,283
     -
     - 6,362
     -

At the top, ``pay_in_data`` starts 3,833 of the single-class input buffers in the 4,096 build and 3,161 in the derivative, and ``key_in_data`` 596 and 593. The other input ports are ``ring_in_data`` (131 and 290), the two resets (7 and 9) and, for one buffer of the derivative, ``scan_en``. Most of the top's other register paths end at the rule memories: 1,745 single-class buffers end there alone and 233 at the memories and partition pins together (1,329 and 323 in the derivative). In the partitions the inputs come mostly from ``cfg_word`` (806 and 699). No hold buffer lies on a path between ``clk`` and ``ring_clk``. The constraints of every mode take hold off those paths, and the flops of ``u_ring`` and ``u_ring_reset_sync`` are the only ones whose clock traces back to ``ring_clk``.

Clock trees
-----------

The tree levels and the latency range are the tree builder's own figures for each clock net, from its estimate before routing. At the top's ``clk`` the builder's sinks are the 3,999 flops and the four partition clock pins, so its latency range and skew take in the partitions and are not those of flops. The insertion delays and skews are the clock check's, on sign-off's parasitics, over the flops that are clocked (spare flops on a tie net are left out). The block row takes the partitions' flops at the top as well.

.. list-table:: Clock trees, 4,096 build (ps)
   :header-rows: 1

   * - Figure
     - ``field_tree``, ``clk``
     - ``classifier``, ``clk``
     - ``classifier``, ``ring_clk``
   * - tree levels
     - 9
     - 17
     - 12
   * - latency, tree builder
     - 250.2 to 256.8
     - 207.4 to 480.7
     - 406.3 to 409.7
   * - skew, tree builder
     - 6.6
     - 273.4
     - 3.4
   * - flops
     - 4,461
     - 3,999
     - 531
   * - insertion delay at SS
     - 230.6 to 244.6
     - 439.5 to 469.4
     - 389.0 to 409.7
   * - skew at SS
     - 14.0
     - 30.0
     - 20.8
   * - insertion delay at FF
     - 134.5 to 147.5
     - 263.8 to 283.1
     - 228.6 to 246.5
   * - skew at FF
     - 12.9
     - 19.3
     - 17.9
   * - every flop of the block at SS, insertion delay and skew
     -
     - 439.0 to 469.4, skew 30.4
     -
   * - every flop of the block at FF, insertion delay and skew
     -
     - 260.0 to 283.1, skew 23.2
     -

.. list-table:: Clock trees, 2,048 derivative (ps)
   :header-rows: 1

   * - Figure
     - ``field_tree_2k``, ``clk``
     - ``classifier_2k``, ``clk``
     - ``classifier_2k``, ``ring_clk``
   * - tree levels
     - 7
     - 13
     - 13
   * - latency, tree builder
     - 208.2 to 219.7
     - 199.0 to 424.7
     - 414.7 to 425.3
   * - skew, tree builder
     - 11.5
     - 225.7
     - 10.5
   * - flops
     - 4,293
     - 3,999
     - 531
   * - insertion delay at SS
     - 189.2 to 207.6
     - 391.1 to 410.4
     - 396.8 to 410.5
   * - skew at SS
     - 18.4
     - 19.3
     - 13.6
   * - insertion delay at FF
     - 111.1 to 126.6
     - 233.7 to 247.2
     - 239.6 to 251.7
   * - skew at FF
     - 15.5
     - 13.5
     - 12.1
   * - every flop of the block at SS, insertion delay and skew
     -
     - 391.1 to 418.6, skew 27.5
     -
   * - every flop of the block at FF, insertion delay and skew
     -
     - 233.7 to 255.8, skew 22.1
     -

Estimates and gaps
------------------

The memories' power is the per-instance estimate of the sign-off configuration, not a measurement. It is 12.60 of the partition's 17.41 mW, and 19.21 of the 39.94 mW that the 4,096 top draws beside its partitions (7.40 of 11.68 and 19.21 of 37.96 mW in the derivative). The workload's activity comes from a run without cell delays, so glitch power is left out. Power was measured at TT only. The partition row of the top repeats the partition's own run for each instance and does not see the partition's pins driven from the top.

The hold classes are structural. A buffer is counted in a class when a path of that class passes through it, and no path was timed here, so the table does not say which path needed the buffer. Buffers on a shared net are the ones where this matters (18, 136, 84 and 191 at the four levels).

The power rows rest on names as well as on the DEF. A buffer or inverter whose name matches no known origin stops the script, so a new repair step shows up as a failure and not as a wrong row.
