ft-11: the partition signed off in the peak window
==================================================

The layout is ft-10's, unchanged (final DEF and GDS as built by release 1.3's flow). Only the power check changed: the workload run now prints the first and last clock edge of its 4,000 back-to-back key cycles (``peak_from_ns``, ``peak_to_ns``), and the partition's ``[power]`` reads that window. The whole sign-off run with ``--record`` (version 1.6d) gave SIGNOFF PASS and wrote the new figures to runs/signoff.csv. It ran beside up to eight other sign-off runs and two layouts, which is why it took 111 minutes.

Lines from the report::

  PASS  slack        54 of 54 items passed, 185 s
  PASS  drc          3 of 3 items passed, 4578 s
      note: the deck ran on 45 of the die's 225 windows; --seed draws others
  PASS  power        3 of 3 items passed, 4941 s
      note: activity is counted from 497832 to 501604 ns of the run's 501634
  PASS  ir           2 of 2 items passed, 6678 s
  SIGNOFF PASS field_tree: 29 passed; not applicable: frozen, antenna, levels, faults, record
  figures: ... power_mw=22.938 period_ns=0.943 setup_slack_ns=0.078571 hold_slack_ns=0.017397

``own_window`` passed on the run (the workload 3,772.000 ns against a window of 3,772.000 ns, ``key_in_valid`` high 100.0000% of it, no toggle). The same power check on a copy of the design whose bench names ``u_field_1`` gave 22.920 mW against ``u_field_0``'s 22.938 mW, so the design keeps naming ``u_field_0`` (``own_partition_power``).

.. list-table:: Power by part (mW, TT), ft-10 over the whole workload run and ft-11 in the window
   :header-rows: 1

   * - Part
     - Instances
     - ft-10, whole run
     - ft-11, window
   * - clock network
     - 372
     - 1.67
     - 1.67
   * - registers
     - 4,461
     - 3.07
     - 5.13
   * - hold buffers
     - 3,573
     - 0.00
     - 0.20
   * - repair buffers
     - 1,628
     - 0.01
     - 0.53
   * - port buffers
     - 345
     - 0.00
     - 0.04
   * - other logic
     - 9,796
     - 0.03
     - 2.41
   * - spare cells
     - 396
     - 0.00
     - 0.00
   * - memories
     - 5
     - 12.60
     - 12.93
   * - leakage, every instance
     - 62,673
     - 0.03
     - 0.03
   * - total
     -
     - 17.41
     - 22.94

The clock network draws the same in both, since the clock runs throughout. The logic, the repair buffers and the registers' data pins switch only while keys arrive, so the whole run, in which keys fill 0.75% of the time, had them at about a hundredth of their peak. The memories gain 0.33 mW from their pins' switching, on top of the specification's per-instance figures.

Sign-off's own drop at the window's power is 0.165% (1.16 mV, VDD) against 0.149% over the whole run, within the 0.4% of this level. Timing, layout and every other figure are ft-10's. Nothing was left unchecked by the run; its DRC samples a fifth of the windows, as every partition run does.
