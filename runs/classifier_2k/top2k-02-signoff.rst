top2k-02: the derivative top, signed off and recorded
======================================================

The derivative top ``classifier_2k`` was built with ``make classifier_views classifier_picture LEAF=2048`` on the partition of ft2k-01, from flow/classifier_2k/config.mk and the 4,096 top's hooks. The die follows from the partition's 119.88 um abstract: 379.782 x 254.340 um, with the partitions at x = 30.0 and 159.888 um and y = 2.256 and 132.144 um, so the channels are 10.008 um both ways. The bump plan gives 35 bumps (18 VDD, 17 VSS) on the 50 um pattern from the die's lower-left corner, and the spare plan 64 clusters, 58 of them to reach every row area within 18.5 um.

Three things differ from top2k-01, each found on the way:

* The partition delay buffers are set by the mean of the partition's flops rather than by its latest flop (top2k-01, and Plan, section Clock tree). The derivative's clock hook, flow/classifier_2k/post_cts.tcl, is the 4,096 top's hook with that measure. The four partitions, 15.5 to 21.6 ps ahead of the top's flops after the tree, each got a delay buffer and came within 1.5 ps by the hook's estimate. Sign-off's parasitics put their flops 2 to 8 ps after the top's.
* The derivative partition leaves ``cfg_node[8]`` unconnected inside, so its pin shape has no drawn M4 under it. The top's pin-shape copy drew it in the partition's cell as well, and sign-off's lvs found the cell not drawn as in the partition's own GDS. The derivative's copy, flow/classifier_2k/gds_pins.py, leaves the partition's cell as it is.
* The partition ties ``bist_done[4:3]`` and ``bist_fail[4:3]`` to 0 for the bank it does not build. Sign-off's crossing check saw these unclocked outputs reach ``u_command.snapshot``, and they are listed in signoff/classifier_2k.toml as static, with that reason.

The routed ECO rerouted one wire over its slew limit (228.2 ps at ``load_slew9569/A``, 96.6 ps after). The final DEF came out the same (sha256 45db2058...) in the three runs since the hook took the mean. The two later runs changed only the GDS step and comments.

The whole run with ``--record`` (version 1.6d, 34 minutes at six cores), after the partition's own record of ft2k-01, gave SIGNOFF PASS and wrote the top's figures to runs/signoff.csv. Lines from the report::

  PASS  crossings    11 of 11 items passed, 172 s
  PASS  slack        54 of 54 items passed, 208 s
  PASS  lvs          7 of 7 items passed, 317 s
  PASS  rtl          7 of 7 items passed, 929 s
          note: not a full proof: 445 of 16558 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 975 s
  PASS  clocks       24 of 24 items passed, 1110 s
  PASS  drc          3 of 3 items passed, 1992 s
          note: 422511 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_lookups_per_cycle=1 bench_latency_cycles=17 synth_cells=16324 cell_area_um2=4770.2 power_mw=84.675 setup_slack_ns=0.030101 hold_slack_ns=0.010507 lookup_rate_gps=1.0604
  SIGNOFF PASS classifier_2k: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-so4 (4,096)
     - top2k-01
     - top2k-02
   * - die
     - 424.062 x 298.620 um
     - 379.782 x 254.340 um
     - 379.782 x 254.340 um
   * - bumps
     - 48
     - 35
     - 35
   * - tree levels (the builder's report)
     - 17
     - 13
     - 13
   * - placed logic cells, spares apart
     - 36,751
     -
     - 35,582
   * - hold buffers
     - 8,044
     - 6,156
     - 6,362
   * - setup slack at SS, the flow's final report
     -
     - +25.4 ps
     - +24.0 ps
   * - block flops' skew at SS, the flow's parasitics
     -
     - 28.6 ps
     - 26.0 ps
   * - setup slack at SS (sign-off)
     - +27.2 ps
     -
     - +30.1 ps
   * - hold slack at FF (sign-off)
     - +11.4 ps
     -
     - +10.5 ps

A whole run without ``--record`` then gave SIGNOFF PASS too, with the record check's 18 items within 2%. Setup at SS is +30.1 ps in func (+53.1 ps in bist, 6.39 ns in shift) and hold at FF +10.5 ps in every mode. The bench's workload run gives 1.000 lookups a cycle, 1.0604 G lookups/s at 0.943 ns, and a largest latency of 17 cycles.

The project's own checks on this layout and ft2k-01, with ``LEAF=2048``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode
     - pass: setup +32.4 ps (func), +45.4 ps (bist) at SS, hold +26.9 ps at SS and +10.6 ps at FF
   * - scan shift, top with its partitions
     - pass: 100 chains, 18 of 222 to 223 flops on ``clk`` and 2 of 265 to 266 on ``ring_clk`` at the top
   * - scan shift, partition
     - pass: 20 chains of 214 and 215 flops
   * - clock tree, with its self-tests
     - pass: block flops 27.5 ps at SS and 22.1 ps at FF against 30 ps
   * - drop at each instance
     - pass: at most 8.62 mV (1.23%), VSS at ``u_field_1``; the self-test fails a 22 mV partition drop
   * - SLVT share
     - pass: top 8.9%, partition 4.3%
   * - spare cells
     - pass: 704 in 64 clusters, 1.98% of 35,582, every row point within 18.9 um
   * - floorplan check of the partition
     - pass
   * - reset simulation
     - top passes; the partition's testbench fails, since it waits for all five BIST done bits and the derivative partition sets three

Open: the partition's reset testbench (tests/reset_x/field_tree_reset_tb.sv) must wait for the built macros only, which the package gives as ``FIELD_MACROS``. The top's own part of the check passes. Nothing of the 4,096 build was run again here.
