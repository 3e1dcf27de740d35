top-eco3: the spare-flop change repeated on top-so6, judged on its own sign-off extraction
==========================================================================================

This is a rehearsal on a copy. Nothing of it ships. It repeats top-eco2 on the layout of top-so6 (final DEF sha256 ``e1010e83``), whose ECO differs from top-so5's only by the lone clock leaf and four SLVT leaf buffers. The change file is top-eco2's, ``tests/eco/top_act_error_late.eco``, unchanged: the routed netlist ahead of the ECO is top-so5's, so the register, its QN net, the port buffer, the leaf ``clknet_leaf_233_clk`` and the cluster's tie net keep their names.

``make classifier_eco_metal ECO_CHANGE=tests/eco/top_act_error_late.eco`` ran in the build folder, beside ``final/``, which it does not touch::

  eco: 67 free spares of kind flop
  eco: spare_c40_flop_0 (SDFHx1_ASAP7_75t_R) taken, 10.0 um from where it is needed
  eco: 5 nets rerouted: _04527_ clknet_leaf_233_clk eco_act_error_late net961 spare_c40_low

The metal-only check passed against top-so6 (154,578 instances with the same master, location and orientation, and the same shapes on every layer below M1 that the two GDS files hold). The ECO layout's DEF has sha256 ``d1cec3e9``.

The change is judged on its own sign-off extraction, not on the flow's. ``signoff run`` with a copy of the top's configuration whose ``[files]`` name the ECO's DEF and GDS (``build/eco_check/classifier.toml``, not committed) ran ``--only parasitics,slack``, and the clock check (``make clock_tree``) read those parasitics with the ECO's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-so6
     - top-eco3
   * - top flops on ``clk``
     - 3,999
     - 4,000 (66 spare flops left)
   * - block's flops on ``clk`` at SS
     - 374.8 to 401.3 ps, 26.5 ps
     - 374.8 to 401.3 ps, 26.5 ps
   * - block's flops on ``clk`` at FF
     - 229.4 to 255.6 ps, 26.3 ps
     - 229.4 to 255.6 ps, 26.3 ps
   * - setup at SS / hold at FF, sign-off
     - +60.6 / +16.9 ps
     - +59.9 / +16.9 ps

The new register lies inside the spread at both corners, and the block stays within 27.0 ps. Setup fell by 0.7 ps on the rerouted leaf. The equivalence of the ECO netlist against the changed RTL was not run again: the netlist change is top-eco2's, on the same register and nets, and top-eco2 recorded both verdicts.
