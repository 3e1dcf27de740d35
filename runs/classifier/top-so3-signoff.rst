top-so3: the top rebuilt after the command core's change
========================================================

The command core's acknowledge was changed after RTL freeze (Design review, R16), so the top was synthesized and laid out again by make from the changed RTL, at commit f27f281. The flow ran unchanged but for one step: the ECO left one wire at 221.8 ps against its 220 ps slew limit after the reroute, and the ECO now gives the driver of such a wire its SLVT twin (209.3 ps). The pin placement follows the netlist, so 16 pins on the east edge moved along the edge, and the committed LEF was written again. The outline, bumps, grid and floorplan did not change.

The whole sign-off with ``--record`` passed every check but levels, which failed because the partition's run (ft-08) predates the change and lists ``rtl/command_core.sv`` among its inputs::

  FAIL  levels       0 of 1 items passed, 0 s
          fail field_tree: build/signoff/field_tree/report.json says PASS, but changed since: rtl/command_core.sv
  PASS  slack        54 of 54 items passed, 118 s
  PASS  ir           2 of 2 items passed, 697 s
  PASS  drc          3 of 3 items passed, 1353 s
  PASS  rebuilt      1 of 1 items passed, 0 s
  figures: synth_cells=16914 power_mw=108.07 setup_slack_ns=0.033843 hold_slack_ns=0.010018 lookup_rate_gps=1.0604
  SIGNOFF FAIL classifier (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The partition's layout did not change. The release run (rel-1.0) signs off both levels in order from a clean checkout, which settles levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-so2
     - top-so3
   * - setup at SS
     - +36.0 ps
     - +33.8 ps
   * - hold at FF
     - +9.4 ps
     - +10.0 ps
   * - synthesized cells
     - 16,918
     - 16,914
   * - placed cells
     - 35,360
     - 35,304
   * - IR drop, worst net
     - 0.974%
     - 0.967%
   * - power at the workload
     - 108.20 mW
     - 108.07 mW
   * - DRC markers in stock rules
     - 554,969
     - 553,774

The project's own checks on the same layout: the scan shift simulation passes through all 100 chains; flat timing gives setup +34.7 ps and hold +35.4 ps at the slow corner and hold +10.0 ps at the fast corner, in every mode; SLVT is 10.9% of the top's cells; the drop at each partition instance at 1.25 times the peak is at most 8.70 mV (1.24%, VDD at ``u_field_1``), with the top's cells at 24.22 mW (top-ir-03).
