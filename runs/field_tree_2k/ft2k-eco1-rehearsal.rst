ft2k-eco1: metal-only ECO rehearsal on the derivative partition, on a copy
==========================================================================

This is a rehearsal on a copy. Nothing of it ships. The RTL change was made in a scratch copy of the RTL of commit 679a307, and the derivative partition's new routed layout (the one with its own macro placement, final DEF sha256 ``3caa0d5e``) was copied with the macro views into a scratch build folder, where the ECO stage ran with ``LEAF=2048``. The project's RTL and its build folder were not changed. That layout was later built again with BUFx4f in place of BUFx12f on the memories' clock pins (the layout that ft2k-02 signed off). The rehearsal was not repeated on that layout, and its patch was not checked against it.

The change inverts the level-3 correction term in the next state of one register of the derivative partition (``rtl/field_tree.sv``, stage E10)::

  -    corrected_e10 <= corrected_e9 || level3_corrected;
  +    corrected_e10 <= corrected_e9 || !level3_corrected;

Derivation
----------

The bench's ``lookup`` run (seed 1, with the derivative's define) passed on the released RTL and failed on the changed RTL, because every lookup whose level-3 word needed no correction was now counted as corrected (0x7a9 is the run's 1,961 keys)::

  packet 0001206c00000000 left as 8001206c000007a9, expected 8001206c00000000 (mask ffffffffffffffff)
  lookup: 1961 keys, 1961 results, 225 commands, largest latency 17, 1 errors
  BENCH FAIL

The changed RTL was synthesized with the derivative's define. The equivalence check of the released routed database (``6_final.odb``) against the changed RTL came out NOT-EQUIVALENT, with the first difference at ``ecc_corrected`` in frame 24.

In the released netlist the register ``corrected_e10$_DFF_P_`` takes its data from the AO21 ``_21692_``. Its input B is ``corrected_e9`` through the inverter ``_21691_``, since the flops drive QN only. Its inputs A1 and A2 (nets ``net40`` and ``_13352_``) come from the level-3 word alone and give ``level3_corrected`` as their AND. The new function is ``corrected_e9 || !(A1 && A2)``, so one spare NAND2 of the same two nets drives both A inputs, and the AO21 becomes an OR of the NAND2 and ``corrected_e9``. The changed synthesized netlist builds the same cone from an AND3 and an inverter on other nets, which the patch does not follow. The change file is ``tests/eco/ft2k_level3_corrected.eco``::

  add level3_not_corrected nand2 _21692_
  connect level3_not_corrected A net40
  connect level3_not_corrected B _13352_
  connect level3_not_corrected Y eco_level3_not_corrected
  connect _21692_ A1 eco_level3_not_corrected
  connect _21692_ A2 eco_level3_not_corrected

ECO stage
---------

``make field_tree_eco_metal LEAF=2048 ECO_CHANGE=tests/eco/ft2k_level3_corrected.eco`` ran with ``BUILD`` and ``FIELD_BUILD`` set to the scratch build folder and 4 threads, and took 22 s with the final steps, the GDS and the metal-only check. From its log::

  eco: 32 free spares of kind nand2
  eco: spare_c24_nand2_0 (NAND2x1_ASAP7_75t_L) taken, 1.5 um from where it is needed
  eco: 4 nets rerouted: _13352_ eco_level3_not_corrected net40 spare_c24_low
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0199]   Number of violations = 0.

The detailed router's first pass left two metal spacing violations on M2, and its next pass cleared them. The stage's DRC report is empty. The metal-only check passed against the released layout. It found 51,365 instances with the same master, location and orientation, none added or removed, and the same shapes on all 15 layers below M1 that the two GDS files hold.

Equivalence
-----------

Each check ran with ``make field_tree_equiv LEAF=2048`` on the scratch folder, with ``FIELD_EQ_ODB`` naming the database and ``EQ_RTL_FILES`` the RTL. Scan outputs were taken off both sides and ``scan_en`` was held at 0.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Verdict
   * - released routed database
     - released RTL
     - EQUIVALENT
   * - released routed database
     - changed RTL
     - NOT-EQUIVALENT, differs at ``ecc_corrected``
   * - ECO database
     - changed RTL
     - EQUIVALENT
   * - ECO database
     - released RTL
     - NOT-EQUIVALENT, differs at ``ecc_corrected``

Timing
------

Sign-off cannot time the copy, because it reads the project's build folder. The ECO database was timed in two ways instead. The flow's own final report of the ``metal_eco`` variant (``6_finish.rpt``, the flow's constraints at SS and FF) reads the same as the released layout's in every timing figure. Both show a worst setup slack of 65.25 ps, a worst hold slack of 18.13 ps, no setup, hold, slew, capacitance or fanout violation and a minimum period of 877.75 ps. Its power at FF rose from 46.3 to 46.4 mW. The router's timer then read the ECO and the released databases with sign-off's functional constraints and the flow's extracted parasitics (``6_final.spef``), one corner a session.

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Before (ps)
     - After (ps)
   * - setup at SS
     - worst of the partition
     - 65.25
     - 65.25
   * - setup at SS
     - ``corrected_e10$_DFF_P_/D``
     - 144.6
     - 105.3
   * - hold at FF
     - worst of the partition
     - 18.13
     - 18.13
   * - hold at FF
     - ``corrected_e10$_DFF_P_/D``
     - 58.4
     - 58.2

The changed endpoint's worst setup path still starts at ``raw3_e9[124]$_DFF_P_`` and now passes the spare NAND2 (24.5 ps at SS). Its data arrives 27 ps later than before and as a rising edge, whose setup time at the register is 12 ps longer.

Spare check
-----------

The project's spare check (``scripts/spare_cells.py check``, as ``make own_spares`` runs it) passed on the released layout and failed on the ECO layout with three problems, all at the spare in use::

  FAIL: spare_c24_nand2_0/A: on net net40 with rebuffer40/Y
  FAIL: spare_c24_nand2_0/B: on net _13352_ with _21709_/A1
  FAIL: spare_c24_nand2_0/Y: drives _21692_/A1

The check has no notion of a spare that an ECO has taken, so it will fail on every ECO layout until it learns one.

Not run
-------

No group of sign-off ran on the ECO layout, neither its timing and layout groups nor its function, logic, decks and project groups. The equivalence above stands in for the logic group's proofs, and the two timing reads above for its timing. The bench was not run on the ECO netlist. The partition's views were not written again, and the derivative top was neither timed nor merged with the changed partition. The timing reads above were made with a session script that is not part of the project. The flow's configuration of the partition names the macro views in the project's build folder by a fixed path, so the stage read them there, without writing to that folder.
