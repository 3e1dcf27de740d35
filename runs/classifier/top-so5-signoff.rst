top-so5: the 4,096 top with the recovered tree and hold repair, signed off and recorded
=======================================================================================

The 4,096 top was laid out again on the partition of ft-10, with no change to its RTL, outline or bumps. Its spare cells are placed once the tree is built, its clock trunk is built of BUFx16f at up to 150 um, each partition's delay buffer is set by the mean of its flops where the clock hook's estimate puts them over 25 ps ahead (none was), hold is repaired to 13 ps after the tree and at global route, and the routed layout's ECO takes the hold endpoints under 15 ps on the extracted wires and gives each partition clock pin's own leaf buffer its SLVT twin. The whole sign-off run with ``--record`` (version 1.6d, 23 minutes beside other runs) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv. The layout is that of the earlier record run of this pass with 1,005 more hold buffers from the ECO; that run had read hold at +10.99 ps.

Lines from the report::

  PASS  slack        54 of 54 items passed, 150 s
  PASS  clocks       24 of 24 items passed, 683 s
  PASS  power        4 of 4 items passed, 840 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  drc          3 of 3 items passed, 1388 s
      note: the deck ran on 258 of the die's 1290 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS classifier: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-so3 (release 1.0)
     - top-so4 (release 1.2)
     - top-so5
   * - tree levels, whole tree (tree builder)
     - 14
     - 17
     - 12
   * - top flops' insertion delay at SS / FF (clock check)
     -
     - 439.5 to 469.4 / 263.8 to 283.1 ps
     - 374.8 to 400.3 / 229.4 to 259.3 ps
   * - every flop of the block on ``clk``, skew at SS / FF
     - 26.4 ps at SS
     - 30.4 / 23.2 ps
     - 26.5 / 29.9 ps
   * - hold buffers
     - 6,809
     - 8,044
     - 6,307
   * - setup slack at SS, top / flat
     - +33.8 / +34.7 ps
     - +27.2 / +32.5 ps
     - +59.9 / +64.1 ps
   * - hold slack at FF, top / flat
     - +10.0 / +10.0 ps
     - +11.4 / +11.4 ps
     - +16.9 / +16.9 ps
   * - power of the block at the peak workload, TT
     - 108.07 mW
     - 109.60 mW
     - 107.48 mW
   * - placed cells, spares apart
     - 35,304
     - 36,751
     - 34,818
   * - static IR drop at the workload's power
     - 0.967%
     - 0.975%
     - 0.995%
   * - worst drop at a partition instance at 1.25 times the peak, both levels added
     - 8.70 mV
     - 8.95 mV
     - 8.62 mV (VDD at ``u_field_1``)

The project's own checks on this layout with ft-10: flat timing of the top with its partitions passed in every mode at SS and FF (setup +64.1 ps, hold +16.9 ps in the functional mode), the clock check passed with the block's flops within 26.5 ps at SS and 29.9 ps at FF and the rule memories 46 to 61 ps after the top flops' mean at SS, and the drop at each partition instance passed (worst 8.62 mV against 21.0 mV). The other own checks (scan shift, reset simulation, SLVT share, floorplan, spares) were run by the release run.

Hold buffers by the class of their endpoint (``scripts/hold_classes.py``), release 1.2 and top-so5:

.. list-table::
   :header-rows: 1

   * - Class
     - top-so4
     - top-so5
   * - key and payload inputs
     - 4,438
     - 3,048
   * - other input ports
     - 138
     - 196
   * - payload stages
     - 819
     - 311
   * - partition outputs into the top
     - 33
     - 69
   * - scan shift
     - 414
     - 943
   * - other register paths
     - 2,066
     - 1,579
   * - more than one class
     - 136
     - 161

Before the routed ECO's hold repair the same layout held 5,302 hold buffers: 3,046 on the inputs, 282 on scan shift paths and none on the payload stages. The ECO's 1,005 went mostly to scan hops (661) and to the payload stage-2 column (311), where flat timing read +10.97 ps.

Limits, as the command noted them: DRC on 258 of 1,290 windows, LVS through metal to pins without devices, no antenna rules in the kit, typical-only fakeram views, and the partitions timed by their Liberty views (flat timing is the project's own check).
