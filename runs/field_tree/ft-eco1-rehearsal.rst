ft-eco1: metal-only ECO rehearsal on the partition, on a copy
=============================================================

This is a rehearsal on a copy. Nothing of it ships: the RTL change was made in a scratch worktree of commit d531d9a with a build folder of its own, into which the partition's build of that commit was copied first. Its routed layout is the one that run ft-09 signed off, and the release's layout was not changed.

The change is mutant 17 of the partition's mutants draw in rel-1.0 (``rtl/field_tree.sv:160: corrected_e3 inverted``), which the bench's ``lookup`` run with seed 2 kills. In RTL it reads::

  -    corrected_e3 <= corrected_e2;
  +    corrected_e3 <= !corrected_e2;

Derivation
----------

The bench's ``lookup`` run with seed 2 failed on the changed RTL (``packet 000126e200000000 left as 800126e2000007c9``, the corrected-error count in ``STATUS``), as it does on the mutant. The changed RTL was synthesized, and the equivalence check of the released routed database against it failed: ``the designs differ at ecc_corrected in frame 26``. The RTL change touches one register's next state, and the register keeps its name in the routed netlist (``corrected_e3$_DFF_P_``). Its data input is the net ``_15215_`` from ``corrected_e2``, so the change is one inverter at that pin. The change file was::

  # corrected_e3 <= !corrected_e2: an inverter at the register's data input
  insert inv corrected_e3$_DFF_P_ D

ECO stage
---------

``make field_tree_eco_metal ECO_CHANGE=...`` took 25 s. From its log::

  eco: 72 free spares of kind inv
  eco: spare_c20_inv_1 (INVx2_ASAP7_75t_L) taken, 7.6 um from where it is needed
  eco: spare_c20_inv_1 inserted before corrected_e3$_DFF_P_/D on _15215_
  eco: 3 nets rerouted: _15215_ eco_spare_c20_inv_1 spare_c20_low
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

The detailed router's first pass left one violation on the rerouted nets, and its next pass cleared it. The metal-only check passed against the released layout: 62,611 instances with the same master, location and orientation, none added or removed, and the same shapes on all 15 layers below M1 that the two GDS files hold.

Equivalence, both ways
----------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Verdict
   * - released routed database
     - changed RTL
     - NOT-EQUIVALENT, differs at ``ecc_corrected``
   * - ECO database
     - changed RTL
     - EQUIVALENT
   * - ECO database
     - released RTL
     - NOT-EQUIVALENT, differs at ``ecc_corrected``

Sign-off
--------

The ECO layout was put in the copy's ``final/`` and run through sign-off's timing and layout groups (``--only timing,layout``, its own ``--out``, 9 minutes)::

  PASS  routing      6 of 6 items passed, 113 s
  PASS  slack        54 of 54 items passed, 263 s
  PASS  ir           2 of 2 items passed, 458 s
  SIGNOFF PARTIAL field_tree (not signed off): 14 passed; not applicable: antenna; not run: lock, design, bench, ...

Slack from sign-off's timing tables (``scripts/eco_slack.py``), functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Before (ps)
     - After (ps)
   * - setup at SS
     - worst of the partition
     - 52.6
     - 52.6
   * - setup at SS
     - ``corrected_e3$_DFF_P_/D``
     - 673.0
     - 669.2
   * - hold at FF
     - worst of the partition
     - 14.7
     - 14.7
   * - hold at FF
     - ``corrected_e3$_DFF_P_/D``
     - 41.4
     - 44.7

Not run on the ECO layout: sign-off's function, logic, decks and project groups (the equivalence above stands in for the logic group's proofs), and the top's timing with the changed partition's views.
