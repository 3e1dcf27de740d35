Integration
===========

The classifier is handed over as one hardened block, ``classifier``, which contains four placed instances of the hardened partition ``field_tree``. The chip sees only the top's ports, outline and bumps. Its ports, registers and reset behaviour are specified in Interface, and its structure and budgets in Plan.

This is release 1.7 of the block, at commit 050834d. It holds three builds of the same RTL, that of release 1.2: the 4,096-interval build and the 2,048-interval derivative at 1.06 GHz, whose levels are signed off as ``field_tree`` and ``classifier``, and ``field_tree_2k`` and ``classifier_2k`` (Interface and Plan, sections Derivative at 2,048 leaf intervals), and the 4,096 build's speed grade at 1.20 GHz, signed off as ``field_tree_1g2`` and ``classifier_1g2`` (section Speed grade at 1.20 GHz below). Release 1.7 times ``scan_en`` in shift mode at sign-off and changes no layout or view: the 4,096 top is release 1.6's, laid out again then with its key and payload inputs' hold repaired from the registers' mean clock arrival, and the other levels' layouts, views and figures are those of release 1.5, rebuilt byte for byte, and every power and IR figure is given at the peak workload, the window of the bench's back-to-back keys (Plan, section Power). Every build keeps the module names ``classifier`` and ``field_tree``, their ports and their pin sides, so a chip takes the views of one build only. Their views and figures come from that commit, rebuilt from a clean clone in the release run rel-1.7, whose hand-off packages' ``MANIFEST`` files name the same commit; the layouts are those that sign-off passed in runs ft-11, and top-so7 and rel-1.6 (4,096 build), ft2k-03 and top2k-04 (derivative) and ft1g2-01 and top1g2-01 (speed grade). Release 1.6 stays at commit 4b303e5, release 1.5 at commit d5eb46e, release 1.4 at f302c5f, release 1.3 at 95fc92b, release 1.2 at 81c3886, release 1.1 at 8056632 and release 1.0 at e813560. The release notes give the figures.

The derivative's top is 379.782 x 254.340 um against 424.062 x 298.62 um, with 35 bumps on the same 50 um pattern from its lower-left corner, and its register map adds the build register at 0x018. Software that serves both builds reads ``ID`` and the build register, and masks ``BIST_DONE`` and ``BIST_FAIL`` with the present mask (0 at 0x018 means all 24 macros).

Views
-----

=======  ===============  =================  ===================================================
View     Levels           Variants           Use
=======  ===============  =================  ===================================================
GDS      top, partition                      layout, the top's with partitions and macros merged
LEF      top, partition                      abstract: outline, pins, blockages
Liberty  top, partition   SS, TT, FF         timing model
netlist  top, partition                      Verilog after scan stitching
SPEF     top, partition   SS, TT, FF         extracted parasitics (one file a corner; the three are equal, since the kit has one set of RC rules)
SDC      top, partition   func, shift, bist  constraints by mode
=======  ===============  =================  ===================================================

``make signoff`` writes one package for each build, ``build/handoff/leaf_4096``, ``build/handoff/leaf_2048`` and ``build/handoff/leaf_4096_1g2``, each with one folder a level (``field_tree`` and ``classifier``, ``field_tree_2k`` and ``classifier_2k``, or ``field_tree_1g2`` and ``classifier_1g2``) and a ``MANIFEST`` that lists each file with its size and sha256, the commit, the run and that build's sign-off verdicts. Beside the views, the top's folder holds the bump plan (``bump_plan.txt``, ``bump_plan.csv``, ``bump_pads.csv``), the grid plan (``power_grid.rst`` and the strap and via tables), the IR report at 1.25 times the peak window's power (``instances.rpt``), the power report of the peak window (``power.rpt``), the scan chain list (``scan_chains.csv``) and a summary of the sign-off timing reports for each mode and corner (``timing_summary.csv``). The partition's LEF and Liberty and the top's LEF are also committed in ``views/`` (the derivative's in ``views/field_tree_2k`` and ``views/classifier_2k``, the speed grade's in ``views/field_tree_1g2`` and ``views/classifier_1g2``), and sign-off holds them equal to a rebuild. The top's Liberty (4.2 MB a corner) is built only.

Timing views by use:

.. list-table::
   :header-rows: 1

   * - Use
     - Views
   * - the block in chip timing, at SS, TT and FF
     - ``classifier_slow.lib``, ``classifier_typical.lib``, ``classifier_fast.lib`` (functional mode), with ``classifier.lef``
   * - the block re-timed alone, in each mode
     - ``classifier.v``, the SPEF of the corner, and ``func.sdc``, ``shift.sdc`` or ``bist.sdc``
   * - hierarchical timing inside the block
     - the top's netlist and SPEF with ``field_tree_slow.lib``, ``field_tree_typical.lib`` or ``field_tree_fast.lib`` and ``field_tree.lef`` for the four instances
   * - flat timing inside the block
     - both netlists, the top's SPEF, and the partition's SPEF read once for each instance (``read_spef -path u_field_N``)

Each Liberty view was written in a session with only its own corner loaded, from ``views.sdc``: the functional constraints with no driving cell on the inputs. The Liberty views model functional mode only. Shift and BIST timing of the block was signed off with its own constraints and is not in the views. The top's mode constraints count the port budgets from the mean clock arrival at the block's registers. They take that reference from the sign-off command's SDC helper (``at_mean_arrival``), which a chip's timing run of these files must provide, or replace by an equivalent reference arrival.

Outline and placement
---------------------

The outline is 424.062 x 298.62 um (top-12) and is fixed at RTL freeze (Plan, sections Die and RTL freeze). The block must be placed in R0, with its lower-left corner on the package's bump anchor, because every bump centre is given from that corner. A mirrored or rotated block would move the VDD and VSS bumps off the package's pattern.

The block uses M1 to M7 for signals and M8 and M9 for its power grid and bump pads, so the chip must not route over it on any layer. Chip routing reaches the pins from outside the outline, on the pin's own layer (M4 on the west and east edges, M5 on the north and south edges).

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Pins (top-12)
   * - ``key_in_*``, ``pay_in_data``, ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - west
     - M4
     - 709
   * - ``act_out_*``, ``pay_out_data``
     - east
     - M4
     - 627
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - 130
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 201

The west and east pins are spread over the whole height of the edge. The ring pins lie on the north edge within 30 um of the west corner. On the south edge, ``scan_en`` and chains 0 to 39 lie within 30 um of the west corner, and chains 40 to 99 along the last 98 um before the east corner. The external delays that the chip must meet at each group are given in Plan, section Timing budgets. They assume a ``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on each output. A chip that loads or drives the pins differently must re-time the ports with the handed-over models.

Clocks and resets
-----------------

==============  ==================================================================================
Port            Chip must provide
==============  ==================================================================================
``clk``         1.06 GHz (0.943 ns) in use, or 1.20 GHz (0.833 ns) in the speed grade, and the shift clock in scan shift
``ring_clk``    200 MHz, asynchronous to ``clk``, period at least four ``clk`` periods
``rst_n``       low for at least 8 ``clk`` cycles, with ``clk`` running
``ring_rst_n``  low for at least 4 ``ring_clk`` cycles, with ``ring_clk`` running
==============  ==================================================================================

Both resets are active low and may be asserted from any domain, alone or together, in any order. The block synchronizes each to its own clock, so both clocks must run while either reset is low. After a reset ends, the first key and the first ring packet taken are those given in Interface, sections Key and action and Register ring. Earlier keys and packets are ignored.

After every core reset the tables-invalid flag is set, and each lookup gives the default action with ``act_out_error`` set. Software must write the trees, the rule table and the default action, then send ``CLEAR_INVALID``, before the results are used. The same holds after a BIST.

Register ring
-------------

The block is one node of the chip's 64-bit register ring on ``ring_clk``. ``ring_in_*`` comes from the upstream node and ``ring_out_*`` goes to the downstream node. Every packet leaves two ``ring_clk`` cycles after it enters, and packets for other nodes pass with their hop count less one. Software addresses the block by the hop count of its place on the ring, so the four classifiers of the NIC can share one ring at different hop counts.

A ring reset of the block drops the packets that have not left when the reset acts (Interface, section Clocks and resets). The ring master must treat them as lost. ``ring_out_valid`` is 0 while the ring domain is in reset.

Scan
----

===================  ===================
Ports                Chains
===================  ===================
``scan_in[19:0]``    ``u_field_0``
``scan_in[39:20]``   ``u_field_1``
``scan_in[59:40]``   ``u_field_2``
``scan_in[79:60]``   ``u_field_3``
``scan_in[99:80]``   the top's own flops
===================  ===================

``scan_out`` is numbered as ``scan_in``. Each of the 100 chains holds at most 300 flops, all on one clock. In scan shift the chip drives the shift clock, at most 100 MHz, on both ``clk`` and ``ring_clk``, and ``scan_en`` opens every clock gate of the block. ``scan_en`` must be held at 0 in functional use and during memory BIST. The chain order and lengths are those of the handed-over netlist, since the chains are stitched after placement.

Power and bumps
---------------

The block has one supply, VDD at 0.70 V, and ground VSS. Bump centres are at (25 + 50i, 25 + 50j) um from the block's lower-left corner, on a 50 um pitch, with VDD where i + j is even and VSS where it is odd. On the block's outline this is 8 columns and 6 rows, 48 bumps with 24 of each net, each an M9 pad of the block in a 16 um footprint, slotted into five 2.0 um stripes (top-14). The package must connect every bump.

Each pad is a 16 um square on M9, centred on its bump and slotted into five vertical stripes of 2.0 um at a 3.5 um pitch, joined by bars along its top and bottom edges, because the deck allows no M9 shape wider than 2.0 um. The stripes meet the block's M8 straps under them through V8 arrays. The package's bump lands on the whole footprint and joins every stripe. ``bump_plan.txt`` gives the geometry, and ``bump_pads.csv`` every shape.

The specification limits static IR drop to 3% of 0.70 V per rail at 1.25 times the peak workload's power, measured from the bumps to the cells of every partition instance. The share of each level is given in Plan, section IR budget, and ``instances.rpt`` gives the top's drop at each instance's pins, the partition's own drop and their sum, at 1.25 times the power of the peak window (at most 8.99 mV, 1.28%, in the 4,096 build's release run rel-1.6, and 8.95 mV in the derivative, top2k-04). Drop in the package and in the chip ahead of the bumps is outside that limit. In the peak window at TT the block draws 133.9 mW (top-so7 and rel-1.6) and the derivative 107.8 mW (top2k-04), of which the SRAM macros draw 69.6 mW and 48.8 mW by the specification's per-instance figures and about 2.3 mW more in each build from their pins' switching. The figures of releases 1.0 to 1.3 (107.5 and 84.9 mW in release 1.3) were means over the whole workload run, most of it start-up and table loading, and do not describe the peak.

Memory BIST
-----------

All 24 macros (16 in the derivative) are tested by their own March C- engines on ``clk``, started over the register ring. Software writes ``BIST_START`` to ``COMMAND``, then sends ``SNAPSHOT`` until ``CORE_FLAGS`` bit 1 reads 0, and reads ``BIST_DONE`` and ``BIST_FAIL`` (Interface, sections Registers and Commands). Macro numbers 0 to 19 are the partitions' (five a partition), 20 to 23 the rule memories. A run takes under 3,000 ``clk`` cycles, lookups go on with the default action meanwhile, and every word is left at zero, so the tables must be reloaded and ``CLEAR_INVALID`` sent afterwards. ``scan_en`` must be 0 during a BIST.

Spare cells and metal-only ECO
------------------------------

Each level carries clusters of spare cells for functional fixes in metal alone (Plan, section Spare cells). The hand-off package lists them in ``spare_cells.csv`` of each level: cell name, kind, master, location in um, orientation and cluster. A spare is free while every input is on its cluster's tie-low net (``spare_cNN_low``) and its output is open. The cluster's tie-high cell is free for a constant 1.

A fix is carried into the routed layout of a release by the ECO stage of its level, from a build of the release (``make signoff``):

.. code-block:: console

   make field_tree_eco_metal ECO_CHANGE=fix.eco
   make classifier_eco_metal ECO_CHANGE=fix.eco

The change file is written against the released netlist, one change a line:

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``insert KIND INST PIN``
     - a one-input spare (``inv`` or ``buf``) between ``INST/PIN`` and the net that drove it
   * - ``add NAME KIND NEAR``
     - a spare of ``KIND`` taken near instance ``NEAR``, called ``NAME`` in later lines, with its inputs freed
   * - ``connect CELL PIN NET``
     - ``CELL/PIN`` moved onto ``NET``, which is made if it does not exist; ``CELL`` is an instance or an added name
   * - ``disconnect INST PIN``
     - ``INST/PIN`` left open

Kinds are ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2`` and ``flop``. The stage takes the free spare of the kind nearest to the instance that it serves, frees it from its tie, makes the connections, destroys the wires of every net whose pins changed (the tie nets included), and reroutes them with the incremental global router and the detailed router on the routed database (``scripts/eco_metal.tcl``). The result is saved as the ``metal_eco`` variant of the level's flow and taken through the flow's final steps, extraction, timing report and GDS, into ``eco/`` (``eco_metal/`` at the top) beside ``final/``. The project's metal-only check then compares it with the release: every instance keeps its master, location and orientation, none is added or removed, and every layer below M1 (wells, fins, active, select, poly, gate cut, local interconnect, V0 and the threshold layers) holds the same shapes.

A change that needs a spare of a kind with none free within ``ECO_SPARE_REACH`` (30 um by default) of the instance it serves is refused. The stage stops before routing with ``eco refused: no free spare of kind ... within 30.0 um``, and nothing is written. Such a fix needs either a longer reach, with its wire timed again, or new base layers.

No tool computes the patch from an RTL change. It is derived as follows:

#. The RTL is changed in a copy, and the bench is run to show the new behaviour.
#. The new RTL is synthesized, and the equivalence check of the released routed netlist against the new RTL is run. It fails and names the outputs or registers that differ.
#. The changed registers' input cones are read in the released netlist and in the new synthesized netlist. Register names survive from synthesis to layout, and gate and net names do not, so the patch is written at the released netlist's registers and nets, with the fewest spares that give the new function.
#. The ECO stage is run. The ECO database must be equivalent to the new RTL and must differ from the released RTL, the metal-only check must pass, and the level must pass sign-off's timing and layout checks.

A partition fix changes the metal of all four instances, since they share one layout. The partition's views are then written again, and the top is timed and merged with the new partition GDS. The derivative's levels take the same stage with ``LEAF=2048`` and carry their own spare lists.

A spare flop (``SDFHx1``, output ``QN`` only) has its clock, data, scan input and scan enable on the cluster's tie-low net. A fix that puts one into use writes these lines:

* ``CLK`` is connected to an ungated leaf net of the clock that the new register belongs to (``clk`` for every partition register and for the top's core logic, ``ring_clk`` for the ring node). An ungated leaf is driven by a clock buffer that reaches the clock port through buffers and inverters alone. A leaf below a clock gate is never taken, even when it is nearer, because the new register would miss every cycle in which that gate is closed. The leaf net is the output net of the ungated clock buffer nearest to the flop that already drives flops of that clock, found in the released netlist. A trunk or root net is never taken, because an extra load there shifts the arrival of every sink below it. A leaf buffer drives a cluster of at most 24 sinks in the partition and 16 at the top, so one more pin and a wire of at most 30 um add a few femtofarads to a single leaf.
* ``D`` is connected to the fix's data net.
* ``SE`` and ``SI`` are connected back to the cluster's tie-low net, because the ``add`` line frees every input of the spare and would leave them open. Each takes a line of the form ``connect NAME SE spare_cNN_low`` (and the same for ``SI``), where ``NAME`` is the added name and ``NN`` the cluster of the spare that the stage takes. The flop then always takes ``D``.
* The inversion of ``QN`` is taken into the fix's logic, or a spare inverter follows the flop.

The leaf and the tie net depend on which spare the stage takes. That spare is therefore found in the released database first, by the stage's own rule (the free spare of the kind nearest to the instance in the ``add`` line).

The ECO stage reroutes the leaf net whole, because its pins changed. Only the upper levels of the tree carry the non-default rule, since the tree builder applies it to the upper half of the levels. Leaf nets have none, so the rerouted leaf net is routed with the default rule, as it was before. The tree itself is not rebuilt. After the stage, the level's sign-off timing is run again at every corner and mode, which times the new register's setup, hold and clock slew and the changed leaf's other sinks. The project's clock check (``make own_clock``) leaves out a spare flop only while its clock is on a tie net, so it counts the new register among the flops of its clock and holds it to the skew budget of Plan, section Clock tree. A hold miss at the new register is mended with a spare buffer on its data input (``insert buf``), since a metal-only change can add no delay cell. The metal-only check sees no change in the instances or in any layer below M1, because the flop keeps its place, master and orientation, and the change lies in the wires of the touched nets alone. The flop stays off the scan chains, so scan can neither load nor observe it, and the floorplan check still counts it among the spare flops apart from the chains.

The project's spare check (``make own_spares``) does not yet know a spare that has been put into use. On the ECO layout it fails at that spare with three findings: its clock input is on the leaf net, its data input is on a logic net, and its output drives a load.

A change's clock is judged by the clock check (``make clock_tree``) on its own sign-off extraction, from ``signoff run --only parasitics`` with a copy of the level's configuration that names the ECO's DEF and GDS, not on the flow's extraction, which read the 4,096 block's spread at FF 7 ps under sign-off's (Plan, section Clock and power recovery, and top-eco3).

The following rehearsals were run on copies of a routed layout. Nothing of them ships. The derivative's top has no rehearsal.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Layout
     - Spares used
   * - ft-eco1
     - partition
     - release 1.1
     - one inverter
   * - top-eco1
     - top
     - release 1.1
     - one inverter
   * - ft2k-eco1
     - derivative partition
     - release 1.3's macro placement, before its memories' clock buffers changed
     - one NAND2
   * - top-eco2
     - 4,096 top
     - final top of release 1.3
     - one flop
   * - top-eco3
     - 4,096 top
     - final top of release 1.4, judged on its own sign-off extraction
     - one flop

Speed grade at 1.20 GHz
-----------------------

The speed grade is the 4,096 build with ``clk`` at 0.833 ns (1.20 GHz), signed off as ``field_tree_1g2`` and ``classifier_1g2`` in runs ft1g2-01 and top1g2-01 and handed over in ``build/handoff/leaf_4096_1g2``, with one folder a level. Its modules are ``classifier`` and ``field_tree``, with the 4,096 build's ports, outline, pin sides, bumps and grid, so a chip takes the views of one build only. The register map and the reset, BIST and table-loading rules are the 4,096 build's. Its committed views stand in ``views/field_tree_1g2`` and ``views/classifier_1g2``.

.. list-table:: What differs from the 4,096 build
   :header-rows: 1

   * - Item
     - 4,096 build
     - Speed grade
   * - ``clk`` in use
     - 0.943 ns (1.06 GHz)
     - 0.833 ns (1.20 GHz), at least 1.20 G lookups/s
   * - ``ring_clk`` and the shift clock
     - 200 MHz, 100 MHz at most
     - the same
   * - rule memory power, each of four
     - 4.8 mW
     - 5.44 mW
   * - partition memory power, each
     - 2.2 and 2.6 mW
     - 2.50 and 2.95 mW
   * - block power in the peak window, TT
     - 133.89 mW
     - 153.99 mW
   * - worst drop at a partition instance, 1.25 times the window's power
     - 8.99 mV
     - 9.44 mV
   * - the top's port budgets (external delay, ns)
     - key 0.380, action 0.425, payload 0.470, ring 2.0
     - the same in ns, so the block keeps 110 ps less of each path inside
   * - the partition's port budgets inside the block
     - 0.565 ns
     - 0.500 ns, 60% of the period
   * - hold of the key and payload inputs
     - repaired from the registers' mean clock arrival, with the kit's delay cell (since release 1.6)
     - the same
   * - partition clocks
     - SLVT leaf buffers
     - LVT leaves, and an SLVT delay buffer at ``u_field_2/clk`` and ``u_field_3/clk``

The grade's mode constraints set the period (``set ::core_period 833``) and source the 4,096 build's, which the package carries unchanged in ``base/`` beside them. A timing run of the grade must read the grade's files, since the shared ones alone take 943 ps. The Liberty views were written at 0.833 ns, each in a session with its own corner only.

The external delays that the chip must meet are the 4,096 build's in ns. Each input must hold for at least the 4,096 build's minimum external delay (0 ns) after the registers' mean clock arrival, as the timing views state. Until release 1.5 the 4,096 block held 20 ps more on its key and payload inputs than its views state. Release 1.6 gives that up, as the derivative and the grade do, so a chip that relied on it must now meet the views' hold on those inputs. The grade's flow settings are listed in Plan, section Speed grade at 1.20 GHz. A metal-only fix of the grade must keep the two partition clock delay buffers (``u_field_2_clock_delay*``, ``u_field_3_clock_delay*``, marked dont_touch), because the block's flops on ``clk`` spread over 23.5 ps at SS and 25.9 ps at FF only with them, against 27 ps. The grade's top keeps +4.9 ps of setup at SS on a partition's label into a rule memory's address and +5.1 ps on the payload input, so a change on those paths needs the grade's sign-off again.

Known weaknesses
----------------

These limits of the sign-off bear on integration. Verification, section Known weaknesses, gives them in full.

* The fakeram views are typical only. Every path to or from a macro is timed at SS and FF with a 10% derate, and the macros' power is the specification's per-instance figure, so macro timing and power are estimates until real views replace them.
* The DRC deck runs on a sample of 10 um windows: 45 of the partition's 225 and 258 of the top's 1,290 a run. Release 1.1 ran it with four further draws at each level. The rest of the layout, and the pads whole, were not checked by the deck.
* LVS traces metal and vias to the pins of the cells, the macros and the partitions' LEF pins, and extracts no devices, because the kit has no device-level deck.
* The Liberty views leave out exceptions given with ``-to``. The 943 ps bound and the hold exception on ``scan_out`` are not in the model, whose arcs to ``scan_out`` carry the plain path delay (about 0.60 ns from ``clk`` at SS). The chip must constrain ``scan_out`` itself. Exceptions given with ``-from`` on ``scan_in``, ``rst_n`` and ``ring_rst_n`` are in the model as setup arcs with no hold arc.
* The partition's view reads hold on paths out of a partition 5 to 18 ps higher than flat timing. The worst such path has +43.6 ps flat.
* The timing views are written in the functional mode, with ``scan_en`` at 0, so they hold no check at ``scan_en``. Sign-off times ``scan_en`` in shift mode at every scan flop and clock gate of the top, with 3.0 ns outside at the 10 ns shift clock and its hold from 0 ns after the mean clock arrival, and at the partitions' from their own budget; flat timing times the whole path. The chip must hold ``scan_en`` to the top's budget itself.

What the chip must provide
--------------------------

* ``clk`` and ``ring_clk`` as above, both running during every reset.
* ``rst_n`` and ``ring_rst_n`` held low for at least their minimum lengths.
* A key source on the west edge, an action sink on the east edge and the payload neighbours on both, within the external delays of Plan, section Timing budgets.
* Upstream and downstream ring nodes at the north edge, and software that knows the block's hop count.
* ``scan_en`` at 0 in use, and in scan shift a shift clock of at most 100 MHz on both clock ports, with ``scan_en`` within the shift budget of Plan, section Timing budgets.
* Package bumps on the pattern above, the block in R0, and no chip routing over the block.
* Software that reloads the tables and sends ``CLEAR_INVALID`` after every core reset and every BIST.
