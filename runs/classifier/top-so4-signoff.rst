top-so4: the top with spare cells, signed off and recorded
=========================================================

The top was laid out again on the partition of ft-09, with 67 spare-cell clusters of its own (737 cells). Three changes of the flow came with it, each found on the way:

* The partition's tree is two levels deeper with its spares, and the top's tree builder then clocked the partitions' flops 10 to 16 ps ahead of the top's. Each partition clock pin is now fed through a delay buffer after the tree is built (Plan, section Clock tree).
* The top's slew ECO left one wire at 229 ps against its 220 ps limit: a 152 um run under ``u_field_2``'s southern edge, where no row lies between its ends. The wire's driver now becomes the strongest SLVT buffer, legalized with every other cell locked, which brought it to 178 ps.
* A first whole run failed ``slack`` by 7.1 ps at SS, from ``key_in_valid`` to ``u_key.buffer[2][118]``, behind five hold buffers of the shift-mode input margin. The routed ECO now takes a hold buffer off each endpoint within 20 ps of setup whose hold keeps 30 ps at every corner: four endpoints of ``u_key``, each with 59 to 66 ps of hold.

The whole run with ``--record`` (version 1.6d, 27 minutes at ten cores) then gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv.

Lines from the report::

  PASS  slack        54 of 54 items passed, 253 s
  PASS  ir           2 of 2 items passed, 863 s
      drop/VSS   0.97543 % (at most 2), 6.83 mV
  PASS  clocks       24 of 24 items passed, 1091 s
  PASS  rtl          7 of 7 items passed, 695 s
      note: not a full proof: 445 of 16558 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed
      note: 560919 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS classifier: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-so3 (release 1.0)
     - top-so4
   * - setup slack at SS
     - +33.8 ps
     - +27.2 ps
   * - hold slack at FF
     - +10.0 ps
     - +11.4 ps
   * - placed cells, spares apart
     - 35,304
     - 36,751 (and 737 spares)
   * - hold buffers
     - 6,809
     - 8,044
   * - cell area
     - 4,655.2 um2
     - 4,793.7 um2
   * - power at the peak workload, TT, with the partitions
     - 108.1 mW
     - 109.6 mW
   * - static IR drop
     - 0.967%
     - 0.975%
   * - top flops' clock skew, SS
     - 23.6 ps
     - 30.0 ps
   * - clock tree levels (CTS report)
     - 14
     - 17

The project's own checks passed on this layout and ft-09: flat timing (setup +32.5 ps at SS, hold +11.4 ps at FF), scan shift through all 100 chains, SLVT share 10.6%, the clock-tree figures (block skew 30.4 ps at SS against 35 ps), the floorplan check, the spare check (every row point within 18.9 um of a cluster) and the drop at each partition instance (worst sum 8.95 mV, 1.28%, on VDD at ``u_field_1``).

Not settled here: why the top's tree came out three levels deeper with the spares. The hold buffers it costs are counted above, and the tree meets its budgets, but the cause was not traced.
