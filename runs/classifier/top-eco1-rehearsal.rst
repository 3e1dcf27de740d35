top-eco1: metal-only ECO rehearsal on the top, on a copy
========================================================

This is a rehearsal on a copy. Nothing of it ships: the RTL change was made in a scratch worktree of commit 7df2a12 with a build folder of its own, into which the build of that commit was copied first. Its routed top is the one that run top-so4 signed off (the same DEF, byte for byte), and the release's layout was not changed.

The change is mutant 99 of the top's mutants draw in rel-1.0 (``rtl/command_core.sv:295: 'reset || bist_start' inverted``), which the bench's ``handshake`` run kills. In RTL it reads::

  -    if (reset || bist_start) begin
  +    if (!(reset || bist_start)) begin
         tables_invalid <= 1'b1;

Derivation
----------

The bench's ``handshake`` run failed on the changed RTL (lookups answered with the error flag while the tables should be valid). The bench was left as it was for the derivation, since it shows the change. The changed RTL was synthesized. In the routed netlist the register ``u_command.tables_invalid$_DFFE_PP_`` takes its data from ``_28277_``, an ``AO221`` whose inputs A and B hold the register's value and the clear condition, and whose input C is the set term, ``reset || bist_start`` through a slew buffer (net ``net18131``), which has two other loads. The change is therefore one inverter in front of ``_28277_/C``::

  # tables_invalid is set when neither reset nor bist_start: the set term of its AO221 inverted
  insert inv _28277_ C

The equivalence check of the released routed top against the changed RTL ended INCONCLUSIVE this time (``no relation between the registers was found``); an earlier run of the same check on the layout before the last ECO found the difference at ``act_out_error``. The check of the ECO database against the released RTL below finds it.

ECO stage
---------

``make classifier_eco_metal ECO_CHANGE=...`` took about a minute, with the final steps and the GDS merge. From its log::

  eco: spare_c36_inv_1 (INVx2_ASAP7_75t_L) taken, 2.7 um from where it is needed
  eco: spare_c36_inv_1 inserted before _28277_/C on net18131
  eco: 3 nets rerouted: eco_spare_c36_inv_1 net18131 spare_c36_low
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.

The metal-only check passed against the released top: 154,915 instances with the same master, location and orientation, none added or removed, and the same shapes on all 15 layers below M1 that the two GDS files hold (the partitions' layouts merged in).

Equivalence, both ways
----------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Verdict
   * - ECO database
     - changed RTL
     - EQUIVALENT
   * - ECO database
     - released RTL
     - NOT-EQUIVALENT, differs at ``ring_out_data[0]``
   * - released routed database
     - changed RTL
     - INCONCLUSIVE, see above

Sign-off
--------

The ECO layout was put in the copy's ``final/`` and run through sign-off's timing and layout groups (``--only timing,layout``, its own ``--out``, 18 minutes). Timing and the layout's placement, grid, routing and macro checks passed. The power and ir checks failed in that run: both simulate the bench's ``workload`` run on the final netlist, and the bench's reference model still set ``tables_invalid`` as the released RTL does, so the run failed on the changed logic, as it does on the RTL::

  PASS  slack        54 of 54 items passed, 330 s
  PASS  routing      6 of 6 items passed, 485 s
  PASS  clocks       24 of 24 items passed, 1060 s
  SIGNOFF FAIL classifier (not signed off): 12 passed; failed: power, ir; not applicable: antenna; not run: ...

A real fix comes with its model change. The copy's model was changed to match, in one line (``CLEAR_INVALID`` no longer clears the flag), and power and ir were run again on the same ECO layout (``--only power,ir``, 13 minutes)::

  PASS  power        4 of 4 items passed, 262 s
      total 39.95 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed, 773 s
      drop/VDD 0.86314 % (at most 2), 6.04 mV
  SIGNOFF PARTIAL classifier (not signed off): 2 passed; ...

With the tables always invalid, every key gets the default action, so the workload's activity and its power (39.95 mW against the release's 109.6 mW) describe the changed design, not the cost of the ECO.

Slack from sign-off's timing tables (``scripts/eco_slack.py``), functional mode:

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Before (ps)
     - After (ps)
   * - setup at SS
     - worst of the top
     - 27.2
     - 27.2
   * - setup at SS
     - ``u_command.tables_invalid$_DFFE_PP_/D``
     - 125.6
     - 113.8
   * - hold at FF
     - worst of the top
     - 11.4
     - 11.4
   * - hold at FF
     - ``u_command.tables_invalid$_DFFE_PP_/D``
     - 46.9
     - 46.7

Not run on the ECO layout: sign-off's function, logic, decks and project groups (the equivalence above stands in for the logic group's proofs).
