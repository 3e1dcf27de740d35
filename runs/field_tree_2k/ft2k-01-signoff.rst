ft2k-01: the derivative partition, signed off and recorded
==========================================================

The derivative partition ``field_tree_2k`` was built with ``make field_tree LEAF=2048`` from synthesis to GDS, views and picture. It takes every hook and setting of the 4,096 partition and differs only in its outline, its spare-cluster count and the level-3 pair count that the floorplan check reads. The outline of the first estimate, a 119.88 um square die on a 118.80 um core (2,200 sites by 440 rows), came to 53.0% utilization once routed, so it was kept and frozen without a resize.

The settings were then edited in comments and in the pair count, and the flow was run again from the floorplan. The final DEF came out byte for byte the same (sha256 b802f1bd...), as did the views, so the signed-off layout is that of the first run.

Floorplan
---------

The shared macro placement places one level-3 pair as well as two::

  macro u_level2.u_ram                           fakeram7_64x256  R0   at (36.558, 17.280)
  macro u_level3_bank0.u_sram_high.u_ram         fakeram_256x128  MX   at (100.602, 17.304)
  macro u_level3_bank0.u_sram_low.u_ram          fakeram_256x128  R180 at (73.872, 17.304)

The level-2 memory stands near the middle, 4 um west of the pair, and the pair faces its 10 um channel 2 um from the core's east edge, with the address pins at the south end of the channel. The field inputs enter on the west edge and the labels leave on the east edge, as in the 4,096 partition. The picture (``build/field_tree_2k/final/field_tree.png``) shows the logic west and north of the level-2 memory, in the channel and in the bands above and below the level-3 row, and the 32 spare clusters spread over the rows.

Global routing reported no edge without free tracks, but 892 gcell edges over the adjusted capacity by 1,104 tracks, against 3 in the 4,096 partition's build. The excess sits in two places: the north end of the level-3 channel (tightest 132% at 90.1, 98.0 um), where the read data pins of both memories lie, and the band south-west of the level-2 memory. In the 4,096 partition each channel holds one slice of both banks, so after the bank select about 128 read bits leave each channel. Here the one channel holds both slices of bank 0, so all 233 bits of the raw word leave it, and the bands beside the 84 um row are 16.8 and 18.0 um high against 27.6 and 29.4 um. Detailed routing reached no violation at its ninth pass (2,202 after the first), and timing was met, so the floorplan was kept.

Results
-------

The first whole sign-off run failed on the structure check, besides the bench checks, which could not yet run the derivative build::

  FAIL  structure    4 of 6 items passed, 19 s
          fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": bist_done[3], bist_done[4], bist_fail[3], bist_fail[4]
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_node[8]

These are the bank-1 ports that Interface ties to 0 and the bank select bit that the derivative's core never sets for a write. They are listed in the sign-off configuration with their reasons. With the bench and model that test the derivative build, the next whole run passed every check but ``record``, which has no row for a new design until a run with ``--record``. That run (version 1.6d, 17 minutes at six cores beside other runs) gave SIGNOFF PASS and wrote 14 figures to runs/signoff.csv::

  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS field_tree_2k: 28 passed; not applicable: frozen, antenna, levels, goals, faults, record

A whole run after it, without ``--record``, gave the same verdict with the record check judged::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS field_tree_2k: 29 passed; not applicable: frozen, antenna, levels, goals, faults

Lines from the whole run before it::

  PASS  slack        54 of 54 items passed, 175 s
  PASS  bench        15 of 15 items passed, 653 s
  PASS  power        3 of 3 items passed, 833 s
  PASS  coverage     3 of 3 items passed, 865 s
  PASS  drc          3 of 3 items passed, 905 s
      note: the deck ran on 36 of the die's 144 windows; --seed draws others
      note: 15005 markers lie in 9 rules that stock blocks break too, and are not judged
  PASS  gatesim      24 of 24 items passed, 939 s
  PASS  ir           2 of 2 items passed, 962 s
      drop/VDD   0.12214 % (at most 0.4), 0.855 mV at clkbuf_4_1__f_clk (0.972, 55.35)
      drop/VSS   0.12614 % (at most 0.4), 0.883 mV at clkbuf_4_9__f_clk (93.258, 81.54)
  PASS  mutants      2 of 2 items passed, 1053 s
  PASS  rtl          7 of 7 items passed, 683 s
      note: not a full proof: 776 of 13447 compare points rest on 20000 random cycles (corrected_e10, corrected_e4, corrected_e7 and 773 more)
  figures: bench_lookups_per_cycle=1 bench_latency_cycles=17 synth_cells=12664 die_area_um2=14371 core_area_um2=14113 cell_area_um2=3053.2 wire_length_um=1.5895e+05 power_mw=11.679 period_ns=0.943 setup_slack_ns=0.05044 hold_slack_ns=0.013271 timed_endpoints=27475 exceptions=5 excepted_endpoints=0

.. list-table::
   :header-rows: 1

   * - Figure
     - ft-09 (4,096)
     - ft2k-01
   * - die
     - 142.02 um square, 20,169.7 um2
     - 119.88 um square, 14,371.2 um2
   * - utilization
     - 53.1%
     - 53.0%
   * - cells at synthesis
     - 14,292
     - 12,664
   * - placed logic cells and spares
     - 19,887 and 396
     - 17,786 and 352
   * - cell area
     - 3,279.1 um2
     - 3,053.2 um2
   * - setup slack at SS (func, shift, bist)
     - +52.6 ps
     - +50.4, +3,709.5, +56.9 ps
   * - hold slack at FF, every mode
     - +14.7 ps
     - +13.3 ps
   * - clock skew at the flops, SS and FF
     - 14.0 and 12.9 ps
     - 18.4 and 15.5 ps
   * - flop insertion delay, SS
     - 230.6 to 244.6 ps
     - 189.2 to 207.6 ps
   * - SLVT share
     - 6.3%
     - 4.3%
   * - power at the peak workload, TT
     - 17.41 mW
     - 11.68 mW
   * - static IR drop
     - 0.134%
     - 0.126%
   * - scan chains
     - 20 of 223 and 224 flops
     - 20 of 214 and 215 flops

Hold slack at SS is +35.4 ps and at TT +24.6 ps in every mode, and setup at TT +178.2 ps and at FF +225.1 ps in func and bist.

Own checks
----------

All ran on this layout. The clock-tree check ran at the partition's level alone, with the settings of its make target, because the target also reads the top:

* Floorplan check on the final DEF: all passed (53.0% utilization, one pair of the two slices of bank 0, 2 um keep-outs, 349 pins on their sides, supply pins on M5, no signal wire above M5, 20 chains of 214 and 215 flops). On the placed DEF it reads 50.7% against 51.3 +- 1. A copy with the low-slice memory turned to R0 fails on the pair, and so do a copy with a bank-1 name in the pair and a configuration that asks for two pairs.
* Spare check: 352 cells in 32 clusters, 1.98% of 17,786 placed logic cells, every sampled row point within 18.8 um of a cluster centre. Its self-test reports the moved spare and the spare on a logic net.
* Scan shift simulation of sign-off's routed netlist: 20 chains, 214 to 215 flops, every chain shifted for 462 cycles as traced. The self-test's broken chain is reported.
* SLVT share: 776 of 18,138 cells, 4.3%.
* Clock tree at SS and FF on sign-off's parasitics, at the partition's own level: within budget. A leaf at 100 times its capacitance fails it at 386.6 ps.

Not checked
-----------

The block's flop skew is not measured at this level. With the derivative top it is 27.5 ps at SS (top2k-02, Plan, section Clock tree). DRC ran on 36 of 144 windows, LVS traced metal to the pins without devices, the kit has no antenna rules, and the fakeram views are typical only.
