top-ir-02: drop at each partition instance at 1.25 times the peak
=================================================================

The requirement holds the static drop at every partition instance to 3% of 0.70 V (21.0 mV) per rail at 1.25 times the peak workload's power, and the drops of the two levels add. The earlier figure (top-ir-01 and top-14) gave only the top's drop at the partition pins, with 30 mW assumed a partition, against the top's own 2.0%. The check now gives, for each instance and rail, the top's worst drop at that instance's M5 pins, the partition's own worst drop, and their sum.

Method
------

The top's grid was solved on the routed top of top-so2, fed at the 48 bump pads, with each instance drawing 1.25 times its power at the peak workload:

.. list-table::
   :header-rows: 1

   * - Group
     - Power fed (mW)
     - Source
   * - the top's cells
     - 24.38
     - 1.25 x 19.51 mW, the instance powers of top-so2 at the workload run (test=workload, TT)
   * - four rule memories
     - 24.00
     - 1.25 x 4.8 mW each, the specification's figure
   * - four partitions
     - 86.85
     - 1.25 x 17.37 mW each, the partition's power in ft-08 at its own workload run

The partition's own drop is that of ft-08 (0.888 mV on VDD, 1.21 mV on VSS, at 17.37 mW, fed at its M5 pins), multiplied by 1.25. A static drop scales linearly with the current, so the scaling is exact for a fixed grid. M8 and M9, to which the platform gives no resistance, take M7's resistance per length (0.50 ohm a square at their width), which is above the 0.40 ohm a square that sign-off gives them.

Result
------

::

  net  instance    top mV  own mV  sum mV  sum % limit mV  worst top pin at (um)
  VDD  u_field_0     3.82    1.11    4.93   0.70    21.00  (170.5, 8.7)
  VDD  u_field_1     7.33    1.11    8.44   1.21    21.00  (32.2, 289.9)
  VDD  u_field_2     3.70    1.11    4.81   0.69    21.00  (184.3, 8.7)
  VDD  u_field_3     3.32    1.11    4.43   0.63    21.00  (322.5, 173.7)
  VSS  u_field_0     5.84    1.51    7.35   1.05    21.00  (32.0, 8.7)
  VSS  u_field_1     3.48    1.51    4.99   0.71    21.00  (170.3, 289.9)
  VSS  u_field_2     3.24    1.51    4.75   0.68    21.00  (322.3, 124.9)
  VSS  u_field_3     3.39    1.51    4.90   0.70    21.00  (184.1, 289.9)
  PASS: every instance's sum within 3.00% of 0.7 V (21.00 mV)

The worst sum is 8.44 mV (1.21%) on VDD at ``u_field_1``, at the north-west corner of the die, where the nearest bump (at 25, 275 um) is a VSS one. Every sum is under half the limit.

The check fails when any sum is over 3%. Its self-test feeds it a made-up partition report whose own drop is 22.0 mV, and it failed on all eight rows::

  FAIL: VDD u_field_0: 31.32 mV, 4.47% over 3.00%; VDD u_field_1: 34.83 mV, 4.98% over 3.00%; ...
  selftest passed: the drop over 3% is reported

Not covered: the macros' power is the specification's per-instance figure, since the fakeram views carry none, and the partition's power comes from its own workload run rather than from the top's. The solver's current through the vias was not checked against a limit, because the kit gives none.
