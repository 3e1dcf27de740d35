ft-08: the partition against the frozen outline
===============================================

The specification's partition limits now hold the outline frozen at RTL freeze as a goal: a die area from 20,169.0 to 20,170.5 um2, the 142.02 um square. The routed partition of ft-07 was run through every check of the sign-off command (version 1.6d) at commit f55430f with the new limits, and nothing in the layout changed. The verdict was SIGNOFF PASS, and the goals check passed on both bounds.

Lines from the report::

  PASS  goals        2 of 2 items passed, 0 s
      die_area_um2/min   20170 (at least 20169)
      die_area_um2/max   20170 (at most 20170)
  PASS  ir           2 of 2 items passed, 507 s
      drop/VDD   0.12686 % (at most 0.4), 0.888 mV
      drop/VSS   0.17329 % (at most 0.4), 1.21 mV
  PASS  record       16 of 16 items passed, 0 s
  figures: synth_cells=14292 die_area_um2=20170 core_area_um2=19864 power_mw=17.37 setup_slack_ns=0.041522 hold_slack_ns=0.014519
  SIGNOFF PASS field_tree: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of ft-07, so runs/signoff.csv was left as it was. The die is 20,169.68 um2 exactly, and the placed count is 19,704 cells (logic, clock and repair buffers, and 20 tie cells).

Limits of this pass, as the command noted them: the DRC deck ran on 45 of the die's 225 windows, and 19,143 markers lie in the seven rules that stock blocks also break; LVS traced metal and vias to the cells' pins and extracted no device; the kit has no antenna rules; paths through the two fakeram views are estimates, because those views are typical only.
