top-eco2: a spare flop put into use on the top, on a copy
=========================================================

This is a rehearsal on a copy. Nothing of it ships. It ran on the final top of release 1.3 (final DEF sha256 ``fd5368f3``, as the build log gives it and as ``sha256sum`` of the copy confirms). That layout, the 4,096 partition's build and the macro views were copied into a scratch build folder, and the ECO stage ran there. The RTL change was made in a scratch copy of the RTL of commit 733c5fa, whose RTL is that of 679a307. The project's RTL and its build folder were not changed.

An earlier pass of this rehearsal ran on a previous layout of the top (final DEF sha256 ``38a4e248``). Its figures are replaced by the ones below.

The change delays the action error output by one cycle, so that ``act_out_error`` leaves one cycle after the other action outputs. In RTL (``rtl/classifier.sv``) the rule unit's error output gets a register of its own, with no reset, as a spare flop has none::

  +  logic act_error_e16;
  ...
  -    .act_error(act_out_error)
  +    .act_error(act_error_e16)
     );
  +
  +  // the action error leaves one cycle after the other action outputs
  +  always_ff @(posedge clk) begin
  +    act_out_error <= act_error_e16;
  +  end

Derivation
----------

The bench's ``lookup``, ``ecc`` and ``handshake`` runs (seed 1) passed on the released RTL. On the changed RTL ``lookup`` and ``handshake`` still passed, since no lookup in them is answered with the error flag, and ``ecc`` failed on the late flag::

  key 3305020631b69530ae68a9724f6250e9 presented at cycle 31548, result at cycle 31565: expected action 6fd43ec5 tag 0502 hit 0 error 1 (0 changes pending), seen action 6fd43ec5 tag 0502 hit 0 error 0
  outputs not 0 while act_out_valid is 0 at cycle 31577: action 00000000 tag 0000 hit 0 error 1

The changed RTL was synthesized. Its netlist has the new register ``act_out_error$_DFF_P_`` with its data from the inverted QN of ``u_rule.act_error$_SDFF_PP0_`` and an inverter from its own QN to the port. The equivalence check of the released routed top against the changed RTL came out NOT-EQUIVALENT, with the first difference at ``act_out_error`` in frame 14.

In the released netlist ``u_rule.act_error$_SDFF_PP0_`` drives QN onto ``_04527_``, which feeds the inverter ``_18402_`` and a scan input. The inverter drives ``net961`` into the port buffer ``output961``. The patch needs one spare flop and no other cell. Its D takes ``_04527_``, so the flop holds the complement of the error, and its QN gives the delayed error in true polarity straight to ``output961``. The inverter ``_18402_`` is left driving a net with no load.

The spare and the leaf were searched for again on this layout, and the search gave the same ones as on the earlier layout:

* The stage takes the free spare flop nearest to ``u_rule.act_error$_SDFF_PP0_``, which is ``spare_c40_flop_0``, 10.0 um away, with 67 spare flops free. This was worked out on the released database with the stage's own rule before the change file was written, because the file names the flop's leaf and tie net.
* The four leaf nets of ``clk`` nearer to that flop (2.3 to 4.9 um) are driven by clock buffers below the clock gates ``u_command.u_word_gate`` and ``u_command.u_copy_gate``. A register there would miss every cycle in which its gate is closed, so only leaves whose buffers reach the ``clk`` port through buffers alone were taken. The nearest of them is ``clknet_leaf_233_clk`` (``clkbuf_leaf_233_clk``, BUFx4f, 6.6 um, 12 flops), the eleventh buffer from the ``clk`` port. No trunk net was touched.
* The ``add`` line frees every input of the spare, so ``SE`` and ``SI`` are connected back to the cluster's tie net ``spare_c40_low``.

The change file is ``tests/eco/top_act_error_late.eco``::

  add act_error_late flop u_rule.act_error$_SDFF_PP0_
  connect act_error_late CLK clknet_leaf_233_clk
  connect act_error_late D _04527_
  connect act_error_late SE spare_c40_low
  connect act_error_late SI spare_c40_low
  connect act_error_late QN eco_act_error_late
  connect output961 A eco_act_error_late

ECO stage
---------

``make classifier_eco_metal ECO_CHANGE=tests/eco/top_act_error_late.eco`` ran with ``BUILD`` and ``RULE_MEMORY_LIB`` set to the scratch build folder and 4 threads. It took 72 s with the final steps, the GDS merge and the metal-only check, and no bump stage ran. From its log::

  eco: 67 free spares of kind flop
  eco: spare_c40_flop_0 (SDFHx1_ASAP7_75t_R) taken, 10.0 um from where it is needed
  eco: 5 nets rerouted: _04527_ clknet_leaf_233_clk eco_act_error_late net961 spare_c40_low
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0199]   Number of violations = 0.

The detailed router's first pass left one M2 spacing violation, which its next pass cleared. The stage was run a second time after the change file's comments were reworded, and it wrote the same ECO DEF (sha256 ``bfee8816``).

The leaf net was rerouted whole with the default rule, which it had before. The tree builder puts its non-default rule on the upper half of the tree only, and in both databases 23 nets carry it and no leaf net does. The metal-only check passed against the released top. It found 154,579 instances with the same master, location and orientation, none added or removed, and the same shapes on all 15 layers below M1 that the two GDS files hold (the partitions' layouts merged in).

Equivalence
-----------

Each check ran with ``make classifier_equiv_layout`` on the scratch folder, with ``TOP_EQ_ODB`` naming the database and ``EQ_RTL_FILES`` the RTL, scan outputs off both sides and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Verdict
   * - released routed top
     - released RTL
     - EQUIVALENT
   * - released routed top
     - changed RTL
     - NOT-EQUIVALENT, differs at ``act_out_error``
   * - ECO database
     - changed RTL
     - INCONCLUSIVE after 393 s, no relation found between the registers
   * - ECO database, ``spare_c40_flop_0`` renamed ``act_out_error$_DFF_P_``
     - changed RTL
     - EQUIVALENT
   * - ECO database
     - released RTL
     - NOT-EQUIVALENT, differs at ``act_out_error``

The check found no partner for the spare flop, which keeps its own name in the layout. The fourth row ran on a copy of the checked netlist of the third, in which that one instance name was changed and nothing else. Its job was the same apart from a time budget of 1,200 s in place of 1,800 s.

Timing
------

Sign-off cannot time the copy, because it reads the project's build folder. The ECO and the released databases were read by the router's timer with the flow's extracted parasitics (``6_final.spef``, one extraction for both corners) and ``constraints/classifier/func.sdc``, with sign-off's clock-arrival helper read first and the tree marked as built, one corner a session. Only the functional mode was timed.

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Before (ps)
     - After (ps)
   * - setup at SS
     - worst of the top
     - 54.82
     - 54.82
   * - hold at FF
     - worst of the top
     - 17.30
     - 17.30
   * - setup at SS
     - ``spare_c40_flop_0/D``
     -
     - 752.3
   * - hold at FF
     - ``spare_c40_flop_0/D``
     -
     - 32.2
   * - setup at SS
     - ``act_out_error``
     - 268.8
     - 276.0
   * - hold at FF
     - ``act_out_error``
     - 55.3
     - 43.7
   * - setup at SS
     - worst into or out of the leaf's other 12 flops
     - 167.3
     - 167.3
   * - hold at FF
     - worst into or out of the leaf's other 12 flops
     - 25.1
     - 25.0

Hold at the new register is met with 32.2 ps at FF, so no spare buffer was inserted on its data input. The port's paths now start at the new register and have lost the inverter. At SS the late arrival at the port came 7.2 ps earlier and the early arrival 6.8 ps later, with the new register clocked 2.8 ps (early) to 3.6 ps (late) after ``u_rule.act_error``.

The port budgets count from a reference flop that sign-off's clock-arrival helper picks near the mean arrival of the top's flops. At FF the new register moved that choice from ``u_rule.entry_e14[1][89]$_DFF_P_`` to ``u_key.slot_key[65]$_DFF_P_``, which takes 12.7 ps off both the setup and the hold margin of every output at FF. The worst output hold at FF went from 49.1 to 36.4 ps (``pay_out_data[537]``), the worst output setup at FF from 319.9 to 307.1 ps, and the hold of ``act_out_error`` from 55.3 to 43.7 ps, of which the path itself gives back 1.1 ps. The inputs moved by 0.5 ps the other way (worst input hold at FF 41.2 to 41.7 ps, worst input setup at FF 266.4 to 266.9 ps). At SS the reference stayed, and the worst input and output figures did not move. A single register can thus move the port budgets of the whole top by some picoseconds at one corner.

The flow's own final report of the ``metal_eco`` variant reads 54.15 ps of setup and 17.30 ps of hold, the same as the released variant, with no violation of either and no slew, capacitance or fanout violation.

Clock
-----

Arrival is the mean of the early and late rising arrival at the clock pin, as the project's clock check takes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Before
     - After
   * - loads on ``clknet_leaf_233_clk``
     -
     - 12
     - 13
   * - leaf capacitance, pins and wire (fF)
     - SS
     - 6.93 to 8.47
     - 7.87 to 9.53
   * - leaf capacitance, pins and wire (fF)
     - FF
     - 7.94 to 9.32
     - 8.96 to 10.46
   * - leaf wire capacitance (fF)
     -
     - 3.10
     - 3.71
   * - arrival at the leaf's other flops (ps)
     - SS
     - 382.52 to 382.84
     - 383.87 to 384.17
   * - arrival at ``spare_c40_flop_0`` (ps)
     - SS
     -
     - 384.12
   * - arrival at the leaf's other flops (ps)
     - FF
     - 233.69 to 234.04
     - 234.37 to 234.71
   * - arrival at ``spare_c40_flop_0`` (ps)
     - FF
     -
     - 234.65
   * - clock slew at the leaf's pins (ps)
     - SS
     - 30.73 to 30.75
     - 33.89 to 33.91
   * - clock slew at the leaf's pins (ps)
     - FF
     - 16.27 to 16.33
     - 17.86 to 17.91

The new register is clocked within the spread of the other flops of its leaf at both corners, and the added pin and wire made the whole leaf 1.3 ps later at SS and 0.7 ps at FF.

The project's clock check (``make clock_tree``) ran on the copy with the flow's parasitics of both levels in place of sign-off's, and passed before and after. It counts the new register among the flops of ``clk`` (3,999 before, 4,000 after, and 66 spare flops left out instead of 67), and every figure of the top is the same before and after to 0.1 ps. The block's skew on ``clk``, the top's and the partitions' flops together, is 29.9 ps at SS and 22.3 ps at FF, within the 30 ps budget on both layouts::

  block flops            clk                 368.4    398.3              29.9  top and partitions, skew at most 30.0

At SS it is 0.1 ps under the budget. This run does not tell whether sign-off's parasitics give the same figure.

Spare check
-----------

The project's spare check (``scripts/spare_cells.py check``, as ``make own_spares`` runs it) passed on the released top and failed on the ECO layout with three problems, all at the flop in use::

  FAIL: spare_c40_flop_0/CLK: on net clknet_leaf_233_clk with clkbuf_leaf_233_clk/Y
  FAIL: spare_c40_flop_0/QN: drives output961/A
  FAIL: spare_c40_flop_0/D: on net _04527_ with _18402_/A

The check has no notion of a spare that an ECO has taken.

Not run
-------

No group of sign-off ran on the ECO layout, so neither its timing at every corner and mode nor its layout, function, logic, decks and project groups. The shift and BIST modes and the TT corner were not timed. The bench was not run on the ECO netlist, and the bench's model was not changed to match. The flop stays off the scan chains, so scan can neither load nor observe it, and no scan check was run. The search for the spare and the leaf and the timing reads above were made with session scripts that are not part of the project.
