Release notes
=============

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
