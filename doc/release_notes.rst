Release notes
=============

Release 1.7
-----------

Release 1.7 times ``scan_en`` at sign-off. Shift mode held it at 1 by case analysis at both levels of all three builds, so no sign-off mode checked its arrival or hold at a scan flop's enable pin or a clock gate's test enable (review finding R38). Shift mode now holds nothing by case analysis, and every other constraint is unchanged. The RTL, the bench and all six layouts are release 1.6's, byte for byte. All three products come from the release commit 050834d, and the release run rel-1.7 built, signed off, checked and packaged them in one ``make signoff`` from a fresh clone, alone on the machine.

Changes from 1.6
~~~~~~~~~~~~~~~~

* Shift mode times ``scan_en`` as an input at the shift clock, with 3.0 ns outside at the top and 6.0 ns at the partition, and the clock gates pass the clock in timing, so the functional paths are timed at the shift period too. Each partition times 4,470 more endpoints (4,302 in the derivative's), each top 4,540 more, and the sign-off record is renewed for them.
* ``make scan_en_paths`` reports the paths from ``scan_en`` for the partition, the top and the flat block, with the constraints of any commit.
* Interface and Integration state the BIST read-out, the latency behind writes, when each reset acts and which register bits and table numbers are ignored as the RTL behaves, and give two more outcomes where requests meet.

.. list-table:: Paths from ``scan_en`` in shift mode, worst setup at SS / worst hold at FF (ps), release run rel-1.7
   :header-rows: 1

   * - Build
     - Partition alone
     - Top alone
     - Flat block
   * - 4,096 build
     - +3,279.8 / +33.5
     - +6,184.6 / +40.7
     - +5,792.0 / +33.5
   * - 2,048 derivative
     - +3,317.8 / +39.3
     - +6,180.1 / +60.2
     - +5,799.7 / +53.0
   * - speed grade
     - +3,335.8 / +24.3
     - +6,185.8 / +38.0
     - +5,718.8 / +32.2

With release 1.6's constraints the timer reports no path from ``scan_en`` at any of these, in either check.

Release 1.6
-----------

Release 1.6 recovers hold margin and power in the 4,096 top and closes the 4,096 build's last open row. The top was laid out again on the released partition (ft-11) with the derivative's hold method at the key and payload inputs, and its flat setup at SS is now +75.8 ps against the +64.1 ps guard. The 4,096 partition, the derivative and the speed grade keep release 1.5's layouts byte for byte. The RTL and the bench are unchanged. All three products come from the release commit 4b303e5, and the release run rel-1.6 built, signed off, checked and packaged them in one ``make signoff`` from a fresh clone, alone on the machine.

Changes from 1.5
~~~~~~~~~~~~~~~~

* The 4,096 top repairs its key and payload inputs' hold from the registers' mean clock arrival, with the kit's delay cell, as the derivative and the grade do. Its hold buffers fall from 6,305 to 3,798 (review finding R31).
* The 4,096 top's routed ECO takes out hold and delay cells on paths near setup wherever their outputs keep 25 ps of hold, gives the cells of the paths still under 75 ps their SLVT twins, and gives the clock leaf that it moves its SLVT twin. Each step stands behind a setting that only the 4,096 top sets.
* Flat timing runs every mode at TT as well as SS and FF and names the worst setup and hold path of each.
* ``make signoff`` meters each level's sign-off memory and stamps each step's start, and the release is one such run, alone on the machine (R36).
* ``make path_legs`` times each leg of the cell that drives one endpoint. The grade's run record reads its worst setup path by leg, and the hold cell on it turned out to sit on the address mux's output, 108 ps at SS (R37).

.. list-table:: 4,096 build, release 1.5 against release 1.6
   :header-rows: 1

   * - Figure
     - Target or guard
     - Release 1.5 (top-so6)
     - Release 1.6 (top-so7, rel-1.6)
   * - setup at SS, top and flat
     - at least +60.6 and +64.1 ps
     - +60.6, +62.0 ps
     - +78.4, +75.8 ps
   * - hold at FF, top and flat
     - at least +16.9 and +17.0 ps
     - +16.9, +17.0 ps
     - +17.0, +17.0 ps
   * - top hold buffers
     - fewer than 6,305
     - 6,305 (3,048 on the key and payload inputs)
     - 3,798 (1,388)
   * - block power in the peak window, TT
     - under 134.93 mW
     - 134.93 mW (hold buffers 1.73 mW)
     - 133.89 mW (hold buffers 0.47 mW)
   * - every flop of the block on ``clk``, SS and FF
     - within 27.0 ps
     - 26.5, 26.3 ps
     - 27.0, 25.6 ps
   * - top tree levels
     - at most 12
     - 12
     - 12
   * - worst drop at a partition instance, 1.25 times the power
     - at most 21.0 mV
     - 9.52 mV
     - 8.99 mV
   * - SLVT share, partition and top
     - at most 28%
     - 7.7%, 11.5%
     - 7.7%, 12.3%
   * - placed cells in the block, spare cells apart
     -
     - 115,516
     - 112,986

Release 1.5
-----------

Release 1.5 adds a third product, the speed grade at 1.20 GHz: the 4,096 build with a 0.833 ns core clock, signed off as ``field_tree_1g2`` and ``classifier_1g2`` beside the two 1.06 GHz builds, from the same commit and the same RTL. Its function, latency, outlines, pins, grid and bumps are the 4,096 build's, and it has a hand-off package of its own (``build/handoff/leaf_4096_1g2``). The two 1.06 GHz builds keep release 1.4's layouts, byte for byte.

Changes from 1.4
~~~~~~~~~~~~~~~~

* The testbench derives its crossing spans and ring edges from the two clocks' periods as it measures them and places each swept request by stretching one ring clock half-period, so it runs at any core period. It gives release 1.4's results and figures at 0.943 ns and is held fixed from here on (review finding R32).
* The grade's levels set the period in their own constraints and read the shared ones, and their flow settings include the 4,096 levels' with the changes listed in Plan, section Speed grade at 1.20 GHz. The trial at placement kept 0.833 ns (R34, R35).
* The grade's top repairs its key and payload inputs' hold from the mean clock arrival with the kit's delay cell, as the derivative top does, and holds 5,381 hold buffers against the 4,096 top's 6,305 (R31).
* The grade's routed ECO balances each partition's clock to the top's registers, through an SLVT delay buffer at the two eastern partitions' clock pins. The block's flops lie within 23.5 ps at SS and 25.9 ps at FF, against 27 ps (R33).
* The grade's top reads the partition's own sign-off report, so the block's power and the drop at each instance are sign-off's figures.
* ``make signoff`` builds, signs off, checks and packages all three builds.

Figures of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: 1.20 GHz grade against the 4,096 build at 1.06 GHz
   :header-rows: 1

   * - Figure
     - 4,096 build, release 1.4 (ft-11, top-so6)
     - Speed grade (ft1g2-01, top1g2-01)
   * - core clock
     - 0.943 ns
     - 0.833 ns
   * - sign-off verdict, whole run with ``--record``
     - SIGNOFF PASS (29 and 30 passed)
     - SIGNOFF PASS (28 and 30 passed)
   * - lookup rate and latency
     - 1.0604 G/s, 17 cycles (at most 20 behind writes)
     - 1.2005 G/s, 17 cycles (at most 20 behind writes)
   * - setup at SS, partition, top and flat
     - +78.6, +60.6, +62.0 ps
     - +29.1, +4.9, +5.4 ps
   * - hold at FF, partition, top and flat
     - +17.4, +16.9, +17.0 ps
     - +17.4, +15.5, +12.7 ps
   * - every flop of the block on ``clk``, SS and FF (at most 27.0 ps)
     - 26.5 and 26.3 ps
     - 23.5 and 25.9 ps
   * - top hold buffers (at most 6,809)
     - 6,305
     - 5,381
   * - block power in the peak window, TT
     - 134.93 mW
     - 153.99 mW
   * - partition power in the peak window, ``u_field_0`` / ``u_field_1``
     - 22.94 / 22.92 mW
     - 26.28 / 26.28 mW
   * - sign-off's drop in the window, partition and top
     - 0.165% and 1.067%
     - 0.245% and 1.126%
   * - worst drop at a partition instance, 1.25 times the power (at most 21.0 mV)
     - 9.52 mV
     - 9.44 mV
   * - SLVT share, partition and top (at most 28%)
     - 7.7% and 11.5%
     - 9.2% and 17.6%
   * - routed partition utilization
     - 53.3%
     - 53.8%
   * - placed cells in the block, spare cells apart
     - 115,516
     - 121,161

Release 1.4
-----------

Release 1.4 gives the power and drop figures at the peak workload, which no earlier release did. Every power and IR figure of releases 1.0 to 1.3 was a mean over the whole workload run, most of which starts the block and loads its tables over the ring, with keys in 0.75% of it, and those figures stand only as whole-run means. Each level's power check now reads the workload's 4,000 back-to-back key cycles, which the bench marks. The release also holds the 4,096 block's flops within 27 ps on sign-off's extraction, and closes the derivative's two figures that release 1.3 left open. The RTL is that of release 1.2, and the bench differs only by the two markers. Both builds come from the release commit f302c5f, with the figures of the sign-off runs ft-11 and top-so6 (4,096 build) and ft2k-03 and top2k-04 (derivative). The release run rel-1.4 rebuilt both builds from a fresh clone with ``make signoff`` and equalled every figure.

Changes from 1.3
~~~~~~~~~~~~~~~~

* The bench prints the first and last clock edge of its measured key cycles in ns (``peak_from_ns``, ``peak_to_ns``), and every level's ``[power]`` names them as its window. The project's own window check fails a power run unless its length is the window's and a key is taken in every cycle of it (review findings R24, R28).
* The partition's power is measured in the window for ``u_field_0`` and ``u_field_1``. ``u_field_0`` draws the larger in both builds, and every instance takes its power at the top and in the drop at each instance (R30). The drop at each instance scales the window's power by 1.25, and sign-off's own drop runs at the window's power (R29).
* The top's ECO takes a lone clock leaf far from its driver onto the nearest driver of its branch's leaves, with SLVT twins for that driver's leaves that end latest. The 4,096 block's flops lie within 26.5 ps at SS and 26.3 ps at FF, and the clock check holds the 4,096 block to 27 ps (R25).
* The derivative top repairs its key and payload inputs' hold from the core clock's mean arrival once the tree is built, may use the kit's HB4xp67 delay cell for hold before routing, and repairs hold to 16 ps on the routed layout. It holds 4,328 hold buffers against release 1.3's 6,529, and its block draws 107.79 mW at the peak against release 1.2's 109.27 mW (R26).
* Releases 1.0, 1.2 and 1.3 were measured again in the window (win-00, win-01).

Figures at the peak
~~~~~~~~~~~~~~~~~~~

.. list-table:: 4,096 build
   :header-rows: 1

   * - Figure
     - Release 1.3 (ft-10, top-so5)
     - Release 1.4 (ft-11, top-so6)
   * - sign-off verdict, whole run with ``--record``
     - SIGNOFF PASS (29 and 30 passed)
     - SIGNOFF PASS (29 and 30 passed), power in the window
   * - block power at the peak window, TT
     - 134.94 mW, measured again (107.48 mW whole-run mean)
     - 134.93 mW
   * - partition power at the peak window
     - 22.94 mW (17.41 mW whole-run mean)
     - 22.94 mW (``u_field_1`` 22.92 mW)
   * - sign-off's drop at the window's power, partition and top
     - 0.165% and 1.067% (0.149% and 0.995% whole run)
     - 0.165% and 1.067%
   * - worst drop at a partition instance, 1.25 times the power
     - 8.62 mV at the whole-run mean
     - 9.52 mV in the window
   * - every flop of the block on ``clk``, SS and FF
     - 26.5 and 29.9 ps
     - 26.5 and 26.3 ps
   * - top hold buffers
     - 6,307
     - 6,305
   * - setup at SS, partition, top and flat
     - +78.6, +59.9, +64.1 ps
     - +78.6, +60.6, +62.0 ps
   * - hold at FF, partition, top and flat
     - +17.4, +16.9, +16.9 ps
     - +17.4, +16.9, +17.0 ps

.. list-table:: 2,048 derivative
   :header-rows: 1

   * - Figure
     - Release 1.2 (ft2k-01, top2k-02)
     - Release 1.3 (ft2k-02, top2k-03)
     - Release 1.4 (ft2k-03, top2k-04)
   * - block power at the peak window, TT
     - 109.27 mW (84.68 mW whole-run mean)
     - 109.21 mW (84.90 mW whole-run mean)
     - 107.79 mW
   * - top hold buffers
     - 6,362
     - 6,529
     - 4,328
   * - worst drop at a partition instance, 1.25 times the power
     - 8.62 mV at the whole-run mean
     - 8.13 mV at the whole-run mean
     - 8.95 mV in the window
   * - every flop of the block on ``clk``, SS and FF
     - 27.5 and 22.1 ps
     - 24.3 and 23.2 ps
     - 22.9 and 20.7 ps
   * - setup at SS, partition, top and flat
     - +50.4, +30.1, +32.4 ps
     - +76.2, +58.5, +64.6 ps
     - +76.2, +63.9, +68.6 ps
   * - hold at FF, partition, top and flat
     - +13.3, +10.5, +10.6 ps
     - +17.8, +15.9, +15.9 ps
     - +17.8, +16.0, +16.1 ps
   * - placed cells in the block, spares apart
     - 106,726
     - 108,163
     - 105,879

The 4,096 block's peak power is about 135 mW in releases 1.0, 1.2 and 1.3 alike (135.10, 136.77 and 134.94 mW, win-01), against whole-run means of 108.07 to 109.60 mW. Open: flat setup of the 4,096 top with its partitions, +62.0 ps against release 1.3's +64.1 ps, in ``signoff/pending`` (README, section Status). Unchanged: the RTL, the outlines, the bumps, the ports and their sides, and the 4,096 build's partition layout.

Release 1.3
-----------

Release 1.3 recovers what the spare cells of release 1.1 did to the 4,096 build's clock trees, hold repair and power, at their causes, and carries the fixes into the derivative. The RTL and the testbench are those of release 1.2, and both builds come from the release commit 95fc92b. The figures come from the sign-off runs ft-10 and top-so5 (4,096 build) and ft2k-02 and top2k-03 (derivative), with the project's own checks on those layouts. The release run rel-1.3 rebuilt both builds from a fresh clone with ``make signoff`` in 72 minutes and equalled every figure. The figures before are those of release 1.2's layouts (rec-00).

Changes from 1.2
~~~~~~~~~~~~~~~~

* Spare cells are placed once the clock tree is built, at both levels of both builds, with every other cell held. Placed earlier they moved the cells around the partition's clock port and made its tree two levels deeper.
* The partition's clock port has a BUFx16f before the tree is built, the clock gates' trunk may use BUFx16f at up to 100 um, and each memory's clock buffer taps the leaf-feeding net whose driver stands nearest its pin (BUFx12f in the 4,096 partition, BUFx4f in the derivative). The 4,096 partition's tree is 7 levels, and every entry of its view's clock-tree path lies under release 1.0's at SS and FF (``make tree_path``, review finding R20).
* The top's clock trunk is built of BUFx16f at up to 150 um. The 4,096 top's tree is 12 levels (17 in release 1.2), and its registers alone need 8 (review finding R21, trial rec-01).
* The top's clock hook sets each partition's delay buffer by the mean of its flops in both builds, and only where its estimate puts them more than 25 ps ahead. The 4,096 top's ECO gives each partition clock pin's leaf buffer its SLVT twin, which holds the block's flops within 26.5 ps at SS and 29.9 ps at FF. No cell's threshold is changed for leakage (review finding R22).
* Hold is repaired after the tree, at global route and, in both tops, on the routed and extracted layout by the ECO stage (``ECO_HOLD_MARGIN``). The partition's flow repairs its scan inputs' hold from 6 ps ahead of the mean arrival.
* The derivative partition's level-3 pair stands 8.64 um below the middle of its core and its level-2 memory 8.64 um higher, with a 12 um pin channel: global routing's overflow fell from 1,104 to 29 tracks (ft2k-02).
* The clock check holds both builds' blocks to 30 ps. ``make recovery_figures`` gives each level's power by part, hold buffers by the class of their endpoint and its tree figures. CI runs the four levels' sign-off function runs beside its other steps.
* Metal-only ECO rehearsals on copies of the new layouts: a spare flop on the 4,096 top (top-eco2) and a spare NAND2 on the derivative partition (ft2k-eco1).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: 4,096 build
   :header-rows: 1

   * - Figure
     - Release 1.2 (ft-09, top-so4)
     - Release 1.3 (ft-10, top-so5)
   * - sign-off verdict, whole run with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS (29 and 30 passed)
   * - tree levels, partition and top
     - 9 and 17
     - 7 and 12
   * - every flop of the block on ``clk``, SS and FF
     - 30.4 and 23.2 ps
     - 26.5 and 29.9 ps
   * - hold buffers, partition and top
     - 3,334 and 8,044
     - 3,573 and 6,307
   * - setup at SS, partition, top and flat
     - +52.6, +27.2, +32.5 ps
     - +78.6, +59.9, +64.1 ps
   * - hold at FF, partition, top and flat
     - +14.7, +11.4, +11.4 ps
     - +17.4, +16.9, +16.9 ps
   * - block power, mean over the whole workload run, TT
     - 109.60 mW
     - 107.48 mW
   * - worst drop at a partition instance, 1.25 times the whole-run mean
     - 8.95 mV
     - 8.62 mV
   * - placed cells in the block, spares apart
     - 116,299
     - 115,518

.. list-table:: 2,048 derivative
   :header-rows: 1

   * - Figure
     - Release 1.2 (ft2k-01, top2k-02)
     - Release 1.3 (ft2k-02, top2k-03)
   * - sign-off verdict, whole run with ``--record``
     - SIGNOFF PASS
     - SIGNOFF PASS (29 and 30 passed)
   * - tree levels, partition and top
     - 7 and 13
     - 6 and 11
   * - every flop of the block on ``clk``, SS and FF
     - 27.5 and 22.1 ps
     - 24.3 and 23.2 ps
   * - hold buffers, partition and top
     - 3,283 and 6,362
     - 3,631 and 6,529 (open)
   * - setup at SS, partition, top and flat
     - +50.4, +30.1, +32.4 ps
     - +76.2, +58.5, +64.6 ps
   * - hold at FF, partition, top and flat
     - +13.3, +10.5, +10.6 ps
     - +17.8, +15.9, +15.9 ps
   * - block power, mean over the whole workload run, TT
     - 84.68 mW
     - 84.90 mW (open)
   * - worst drop at a partition instance, 1.25 times the whole-run mean
     - 8.62 mV
     - 8.13 mV
   * - partition global-route overflow
     - 1,104 tracks
     - 30 tracks
   * - placed cells in the block, spares apart
     - 106,726
     - 108,163

Open: the derivative top's hold buffers and the derivative block's power end worse than release 1.2 and stand in ``signoff/pending`` (README, section Status). Unchanged: the RTL, the bench, the outlines, the bumps, the ports and their sides.

Release 1.2
-----------

Release 1.2 adds the 2,048-leaf-interval derivative as a second product beside the 4,096 build of release 1.1, which stays as released. Both builds come from the release commit 81c3886, chosen by the define ``LEAF_INTERVALS_2048`` in the derivative's design files. The derivative's figures come from the sign-off runs ft2k-01 (partition) and top2k-02 (top) and the project's own checks on those layouts; the 4,096 build's from ft-09 and top-so4. The release run rel-1.2 rebuilt both builds from a fresh clone with ``make signoff`` in 66 minutes and equalled every figure.

Changes from 1.1
~~~~~~~~~~~~~~~~

* The derivative: levels ``field_tree_2k`` and ``classifier_2k`` with their own configurations, outlines, layouts, sign-off and hand-off package (Plan and Interface, sections Derivative at 2,048 leaf intervals). Each partition keeps the level-2 memory and level-3 bank 0, 16 macros in the block.
* RTL behind the define alone: the derivative's root counts *b0* to *b2*, the core refuses a root word with a nonzero *b3* to *b6* and a level-3 write to bank 1, the derivative has its own ``ID`` (0x41434C02) and a build register at 0x018, and its BIST runs and waits for the built macros only, with an absent macro read as 0 in ``BIST_DONE`` and ``BIST_FAIL`` (review findings R17 to R19). Without the define the RTL synthesizes to release 1.1's netlists byte for byte and is equivalent to the released routed netlists (eq-4096-1.2).
* The bench and model serve both builds. The derivative runs a full tree of 2,047 boundaries, the refused writes, a double error in the root's unused boundaries, BIST with a fault in every built macro against the present mask, and reads of ``ID`` and the build register, which the 4,096 build reads too (Verification, section Derivative at 2,048 leaf intervals).
* The 4,096 top's deeper clock tree of release 1.1 is traced to the partition's timing view: the tree builder balances each partition by the path to its latest flop, which the spare cells lengthened, and pads the top's registers to match (Plan, section Clock tree). The derivative's clock hook sets each partition's delay buffer by the mean of the partition's flops, which holds the derivative block's flops to 27.5 ps. The 4,096 build is left as released: the same hook there would bring its block skew to about 30 ps and cost about 500 more hold buffers, and would not make its tree shallower.
* The derivative holds the block's flop skew to 30 ps. The clock check leaves out a spare flop only while its clock is on a tie net, and Integration says how a spare flop is brought into use.
* ``make signoff`` builds and signs off both builds, and writes one hand-off package a build with its own ``MANIFEST``. CI runs the derivative's bench, coverage and mutants at both levels, its early sign-off at both levels, and the derivative partition's placed equivalence and floorplan check.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The 4,096 build's figures are those of release 1.1 below, measured again in rel-1.2, where its sign-off gave SIGNOFF PASS with ``--release`` at both levels (30 and 31 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
     - rel-1.2
   * - sign-off verdict, whole run with ``--record``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
     - ft2k-01, top2k-02
   * - setup slack at SS
     - +50.4 ps
     - +30.1 ps
     - ft2k-01, top2k-02
   * - hold slack at FF
     - +13.3 ps
     - +10.5 ps
     - ft2k-01, top2k-02
   * - flat timing of the top with its partitions, setup at SS and hold at FF
     -
     - +32.4 ps, +10.6 ps
     - own check on ft2k-01 and top2k-02
   * - lookup rate and latency
     -
     - 1.0604 G lookups/s (1.000 a cycle), 17 cycles
     - top2k-02
   * - power at the peak workload, TT
     - 11.68 mW
     - 84.7 mW with its partitions
     - ft2k-01, top2k-02
   * - static IR drop at the workload's power
     - 0.126%
     - 0.865%
     - ft2k-01, top2k-02
   * - drop at each instance at 1.25 times the peak, worst sum
     -
     - 8.62 mV (1.23%), limit 21.0 mV
     - own check on top2k-02
   * - outline
     - 119.88 um square die (14,371.2 um2), 53.0% utilization
     - 379.782 x 254.340 um, channels 10.008 um, 35 bumps
     - ft2k-01, top2k-02
   * - spare cells
     - 32 clusters, 352 cells
     - 64 clusters, 704 cells (2.0%)
     - ft2k-01, top2k-02
   * - cells, synthesized and placed (spares apart)
     - 12,664 and 17,786
     - 16,324 and 35,582, block 106,726 placed
     - ft2k-01, top2k-02

Rebuilding
~~~~~~~~~~

A clean checkout of 81c3886 rebuilds release 1.2, both builds, with ``make signoff``; the record of rel-1.2 in ``runs/`` gives its steps, excerpts of the four sign-off reports, the two hand-off ``MANIFEST`` files and each README figure beside the rebuilt one. Release 1.1 stays at commit 8056632 and release 1.0 at e813560; a clean checkout of either rebuilds it the same way.

Release 1.1
-----------

Release 1.1 adds spare cells to both levels and a scripted metal-only ECO stage, so that a functional fix can be carried into the routed layouts without new base layers. The RTL and the constraints are those of release 1.0. The release commit is 8056632. Its figures come from the sign-off runs ft-09 (partition) and top-so4 (top) and the project's own checks on those layouts, and the release run rel-1.1 rebuilt the commit from a fresh clone with ``make signoff`` in 54 minutes and equalled every figure.

Changes from 1.0
~~~~~~~~~~~~~~~~

* Spare cells: 36 clusters of 11 cells in the partition (396 cells) and 67 at the top (737 cells), about 2% of each level's placed logic, within 19 um of every row area (Plan, section Spare cells). The spare lists go into the hand-off package (``spare_cells.csv`` of each level).
* The metal-only ECO stage of each level, its change file, how a change is derived from an RTL change and how a change that needs spares from too far away is refused (Integration, section Spare cells and metal-only ECO). The project's metal-only check compares an ECO layout with its base, and its self-test runs in CI.
* A rehearsal at each level on a copy, with one inverter taken from a spare: ft-eco1 (partition) and top-eco1 (top). Nothing of either ships.
* The top's clock tree feeds each partition clock pin through a delay buffer, so that the partitions' flops meet the top's flops (Plan, section Clock tree), and the top's routed ECO gives a long wire under a partition's edge a stronger driver and takes a hold buffer off four key-input paths that sign-off found 7 ps short of setup.
* Reset sweeps over a ``BIST_START`` handshake and over a write waiting behind keys (Verification, section Reset sweeps). They found no fault, and no RTL file changed.
* Sign-off's DRC deck on four further draws of windows at each level, the clock-tree figures of both levels with their budgets, the compare points that the rtl check leaves to random cycles at both levels, and a picture of the partition with its macros and spare clusters.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - rel-1.1
   * - sign-off verdict, whole run with ``--record``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - ft-09, top-so4
   * - setup slack at SS
     - +52.6 ps
     - +27.2 ps
     - ft-09, top-so4
   * - hold slack at FF
     - +14.7 ps
     - +11.4 ps
     - ft-09, top-so4
   * - flat timing of the top with its partitions, setup at SS and hold at FF
     -
     - +32.5 ps, +11.4 ps
     - own check on ft-09 and top-so4
   * - lookup rate and latency
     -
     - 1.0604 G lookups/s, 17 cycles
     - top-so4
   * - power at the peak workload, TT
     - 17.41 mW
     - 109.6 mW with its partitions
     - ft-09, top-so4
   * - static IR drop at the workload's power
     - 0.134%
     - 0.975%
     - ft-09, top-so4
   * - drop at each instance at 1.25 times the peak, worst sum
     -
     - 8.95 mV (1.28%), limit 21.0 mV
     - own check on top-so4
   * - spare cells
     - 36 clusters, 396 cells
     - 67 clusters, 737 cells
     - ft-09, top-so4
   * - utilization
     - 53.1%
     - 76.6%
     - ft-09, top-so4
   * - cells, synthesized and placed (spares apart)
     - 14,292 and 19,887
     - 16,914 and 36,751 (block 116,299 placed)
     - ft-09, top-so4

Rebuilding
~~~~~~~~~~

A clean checkout of 8056632 rebuilds release 1.1 with ``make signoff``; the record of rel-1.1 in ``runs/`` gives its steps, excerpts of both sign-off reports, the hand-off ``MANIFEST`` and each README figure beside the rebuilt one. Release 1.0 stays at commit e813560, and a clean checkout of that commit rebuilds it the same way, as its own section below describes.

Release 1.0
-----------

Release 1.0 is the ACL range classifier for ASAP7 at 0.943 ns (1.06 GHz), laid out at full size and taken through sign-off at both levels: the top ``classifier`` and the partition ``field_tree``, which the top places four times. The release commit is e813560. Its figures come from the release run, rel-1.0, which rebuilt that commit from a fresh clone with ``make signoff``: the sign-off command gave SIGNOFF PASS with ``--release`` at both levels, every own check passed, and every figure equalled that of the earlier runs ft-08 (partition) and top-so3 (top), whose layouts it rebuilt exactly.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, one module per file
     - ``rtl/``
   * - specification of ports, registers and formats
     - Interface
   * - structure, floorplan, budgets and RTL freeze
     - Plan
   * - integration notes
     - Integration
   * - grid plan
     - Power grid
   * - verification and its known weaknesses
     - Verification
   * - committed views: the partition's LEF and Liberty at SS, TT and FF, the top's LEF
     - ``views/``
   * - the hand-off package, built by ``make signoff``
     - ``build/handoff``, with its ``MANIFEST``

The hand-off package holds, for each level, the GDS, LEF, Liberty at SS, TT and FF, the scan-stitched netlist, SPEF at each corner and the SDC of each mode (func, shift, bist and the views' constraints). For the top it also holds the bump plan, the grid plan, the IR report at 1.25 times the peak for each partition instance, the power report at the peak workload, the scan chain list and the summaries of the sign-off timing reports for each mode and corner. The top's Liberty (4.2 MB a corner) is not committed and is built by make.

Figures
~~~~~~~

Each figure below was measured again in rel-1.0 and equals that of the run named beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
     - Run
   * - sign-off verdict, ``--release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - rel-1.0
   * - setup slack at SS
     - +41.5 ps
     - +33.8 ps
     - ft-08, top-so3
   * - hold slack at FF
     - +14.5 ps
     - +10.0 ps
     - ft-08, top-so3
   * - flat timing of the top with its partitions, setup at SS and hold at FF
     -
     - +34.7 ps, +10.0 ps
     - own check on top-so3
   * - lookup rate and latency
     -
     - 1.0604 G lookups/s, 17 cycles
     - top-so3
   * - power at the peak workload, TT
     - 17.37 mW
     - 108.1 mW with its partitions
     - ft-08, top-so3
   * - static IR drop at the workload's power
     - 0.173%
     - 0.967%
     - ft-08, top-so3
   * - drop at each instance at 1.25 times the peak, worst sum
     -
     - 8.70 mV (1.24%), limit 21.0 mV
     - top-ir-03
   * - outline
     - 142.02 um square die
     - 424.062 x 298.62 um, 48 bumps
     - ft-08, top-so3
   * - cells, synthesized and placed
     - 14,292 and 19,704
     - 16,914 and 35,304 (block 114,120 placed)
     - ft-08, top-so3

Known weaknesses
~~~~~~~~~~~~~~~~

The fakeram views are typical only, so macro timing and power are estimates. The DRC deck runs on a sample of windows (45 of 225 in the partition, 258 of 1,290 at the top). LVS traces metal and vias to pins and extracts no devices. The kit has no antenna rules. The Liberty views leave out exceptions given with ``-to``, such as the bound on ``scan_out``. Verification, section Known weaknesses, and Integration, section Known weaknesses, give the full list.

Rebuilding
~~~~~~~~~~

A clean checkout of the release commit rebuilds every result with ``make signoff``, given the tools of the README, in 45 minutes on a machine of 15 cores in rel-1.0. It synthesizes, lays out and finishes both levels, writes the committed views again, runs the sign-off command with ``--release`` at each level (which holds the committed views and the recorded figures to the rebuild), runs the project's own checks and writes the hand-off package. The record of rel-1.0 in ``runs/`` gives its steps, excerpts of both sign-off reports, the hand-off ``MANIFEST`` and each README figure beside the rebuilt one. The three SPEF files of a level are equal, since the kit has one set of RC rules for every corner.
