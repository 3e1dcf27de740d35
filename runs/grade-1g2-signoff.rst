ft1g2-01 and top1g2-01: the speed grade signed off at 0.833 ns
===============================================================

The speed grade's partition was laid out to its final database from tr-04's settings, unchanged since the trial, and signed off whole at commit 848b4f9 (ft1g2-01). The top was then laid out on that partition's views and signed off whole at commit 398e16b (top1g2-01). Both runs used ``--record``, with power and IR in the peak window of the bench at 0.833 ns (481,645 to 484,977 ns). Both gave SIGNOFF PASS.

Lines from the reports (sign-off command 1.6d)::

  field_tree_1g2
  PASS  equiv        6 of 6 items passed, 68 s
  PASS  slack        54 of 54 items passed, 83 s
  PASS  drc          3 of 3 items passed, 526 s
  PASS  power        3 of 3 items passed, 727 s
  PASS  ir           2 of 2 items passed, 803 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS field_tree_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  classifier_1g2
  PASS  slack        54 of 54 items passed, 401 s
  PASS  power        4 of 4 items passed, 934 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  drc          3 of 3 items passed, 1451 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS classifier_1g2: 30 passed; not applicable: frozen, antenna, faults, record
  figures: ... power_mw=153.99 period_ns=0.833 setup_slack_ns=0.004889 hold_slack_ns=0.015479 ... lookup_rate_gps=1.2005

ft1g2-01 ran before the committed views were listed under ``[[rebuilt]]`` in the partition's configuration, so its ``rebuilt`` check had nothing to judge. The release run rel-1.5 runs both levels again with ``--release`` and that check.

Block skew
----------

In tr-06 the partitions' flops arrived 8 to 18 ps ahead of the top's at SS on sign-off's extraction, and the block's flops spread over 37.7 ps at SS and 35.3 ps at FF against 27 ps (R33). The tree builder balances each partition by its Liberty clock-tree path, which is its latest flop, so the partition's flops as a whole come out ahead of the top's. The routed ECO of the 4,096 top then takes each partition's own leaf buffer to its SLVT twin, which clocks the partitions about 5 ps earlier still, and the clock hook's placement estimates (19.5 to 24.2 ps ahead) stayed under its 25 ps threshold, so no partition was delayed.

The grade's routed ECO now balances each partition to the top's registers before its hold repair (``ECO_PARTITION_CLOCK``). It keeps the tree builder's LVT leaf buffers, leaves the two western partitions on them, and clocks the two eastern partitions, which the tree reaches about 9 ps earlier, through an SLVT delay buffer at the clock pin on an SLVT leaf. A threshold swap alone cannot do this: from SLVT to RVT it moves a partition by 15 ps at SS and only 6 ps at FF, while ``u_field_3`` needed 10.7 to 23.0 ps at SS and 8.3 to 18.5 ps at FF. The cells were chosen from tr-06's sign-off figures and the flow's delay of each candidate at both corners. A first choice with ``BUFx2_ASAP7_75t_SL`` at ``u_field_3`` (top1g2-00) put that partition at the top's latest flop at SS and left the top's setup at +4.4 ps on ``u_field_3``'s label into a rule memory's address, so top1g2-01 takes ``BUFx3_ASAP7_75t_SL``.

.. list-table:: Flops on ``clk`` at SS and FF, sign-off's extraction (ps)
   :header-rows: 1

   * - Figure
     - tr-06
     - top1g2-00
     - top1g2-01
   * - top's flops, SS
     - 399.4 to 422.9
     - 399.4 to 422.9
     - 399.4 to 422.9
   * - partitions' flops, SS
     - 385.2 to 413.7
     - 399.4 to 423.4
     - 399.4 to 420.1
   * - block's spread, SS (budget 27.0)
     - 37.7
     - 24.0
     - 23.5
   * - top's flops, FF
     - 243.5 to 268.2
     - 243.5 to 268.2
     - 243.5 to 268.2
   * - partitions' flops, FF
     - 232.9 to 262.1
     - 243.6 to 264.1
     - 242.3 to 264.1
   * - block's spread, FF (budget 27.0)
     - 35.3
     - 24.7
     - 25.9
   * - rule memories after the top's flops' mean, SS / FF
     - 44.4 to 60.0 / 21.7 to 26.3
     - 44.5 to 60.1 / 21.8 to 26.4
     - 44.5 to 60.1 / 21.8 to 26.4

The partition's own flops spread over 18.2 ps at SS and 19.2 ps at FF, and its five memories lie 1.7 to 7.6 ps and 7.9 to 10.0 ps after its flops' mean. Every memory is within its level's window of 0 to 70 ps.

Timing
------

.. list-table:: Worst slack by mode and corner on sign-off's extraction (ps), setup / hold
   :header-rows: 1

   * - Mode, corner
     - ``field_tree_1g2`` (ft1g2-01)
     - ``classifier_1g2`` (top1g2-01)
     - Flat block (own flat timing)
   * - func, SS
     - +29.1 / +36.6
     - +4.9 / +41.3
     - +5.4 / +36.6
   * - func, TT
     - +126.1 / +28.4
     - +119.4 / +24.7
     - not run
   * - func, FF
     - +176.8 / +17.4
     - +177.0 / +15.5
     - +182.6 / +12.7
   * - shift, SS
     - +3,695.9 / +36.6
     - +6,323.4 / +41.3
     - +6,331.3 / +36.6
   * - shift, FF
     - +3,843.6 / +17.4
     - +6,638.1 / +15.5
     - +6,643.6 / +12.7
   * - bist, SS
     - +29.1 / +36.6
     - +5.1 / +41.3
     - +14.3 / +36.6
   * - bist, FF
     - +176.8 / +17.4
     - +177.0 / +15.5
     - +182.6 / +12.7

Shift at TT and bist at TT equal func at TT at both levels. Two figures lie under +5 ps:

* The top's worst setup, +4.9 ps at SS in func, runs from ``u_field_1/label_out_label`` through the hash and the address mux into ``u_rule.u_rule_ram0.u_ram/addr_in``. Its largest cell is the ``HB4xp67`` ``hold17846`` on the address mux's output, 108.1 ps on this path, which every leg of the mux passes (section Rule memory address path). The first edition of this record gave the cell 138 ps and put it on the label's branch, and the path legs' reports show neither. The same path reads +5.4 ps in flat timing (``u_field_1/label_out_label[5]`` to ``addr_in[7]``, 11 stages), the flat block's worst.
* The top's bist setup of +5.1 ps is ``pay_in_data[200]`` to ``u_payload.stage1[200]``, three cells and four hold cells (``HB1xp67``, ``HB2xp67``, ``HB4xp67``, ``HB1xp67``) after the input port, whose hold is repaired from the mean clock arrival. In func the same path reads +5.1 ps, second to the label path.

The flat block's worst hold, +12.7 ps at FF in every mode, is ``pay_in_data`` into ``u_payload.stage1[257]``, and its worst shift setup is ``scan_in[63]`` into ``u_field_3``'s chain. Flat timing ran at SS and FF only in this run. The release run rel-1.6 also ran it at TT on the same layout, where the block reads +125.6 ps of setup (``pay_in_data[200]`` into ``u_payload.stage1[200]``) and +24.7 ps of hold (a scan hop in the payload's stage-2 column) in every mode.

Rule memory address path
------------------------

The top's worst setup in func at SS ends at ``u_rule.u_rule_ram0.u_ram/addr_in[7]``. The figures below come from release 1.5's layout of the grade, equal to top1g2-01, timed flat with sign-off's extraction by ``scripts/path_legs.tcl``, one corner a session (``make path_legs GRADE=1g2 PATH_LEGS_MODES="func bist flow" PATH_LEGS_TO=u_rule.u_rule_ram0.u_ram/addr_in[7] PATH_LEGS_THROUGH="_19027_/A1 _19027_/A2 _19027_/B" PATH_LEGS_ZERO=hold17846`` with the sign-off netlists and parasitics named as for ``make own_flat``). The script walks back from the pin through single-input cells to the cell that drives it and reports the worst setup and hold path through each input of that cell.

The pin is driven by the AO32x1 ``_19292_`` through two hold cells, ``hold17846`` (``HB4xp67_ASAP7_75t_R``) and ``hold14858`` (``BUFx2_ASAP7_75t_R``). Each of the three nets between them has exactly one load. ``_19292_`` is the memory's BIST mux for address bit 7. Its inputs A2 and A3 take the functional address from the OAI21x1 ``_19027_``, where the hash bit (A1), the lookup marker (A2, and B through the NAND2 ``_19026_``) and the configuration write address ``u_command.copy_index[7]`` (B through ``_19026_``) meet. Its input B2 takes the BIST address ``u_rule.g_ram[0].u_bist.row[7]``, and A1 and B1 take the BIST select ``u_rule.bist_select[0]``. Func times the functional side and bist the BIST side, because both hold the select by case analysis. The select itself is timed only by the layout flow's own constraints (``flow.sdc``), which leave it free.

The ``HB4xp67`` is therefore on the mux's output and not on the label's branch, so it delays every leg alike. In flat timing it takes 84.8 ps rising and 108.0 ps falling on late paths at SS, and 35.3 ps rising and 41.7 ps falling on early paths at FF. Sign-off's report gives it 108.1 ps, falling, on the worst path at SS. The memory's other seven address bits each have their own AO32x1, five of them have hold cells of their own (``BUFx2``, ``HB1xp67`` and ``HB2xp67``), and none of them passes through ``hold17846``.

.. list-table:: Legs into ``addr_in[7]``, flat timing on sign-off's extraction, slack (arrival / required) in ps
   :header-rows: 1

   * - Leg, its pin and start point
     - Mode
     - Setup, SS
     - Hold, FF
     - Hold, SS
     - Setup, FF
     - Hold, FF, without the ``HB4xp67`` (estimate)
     - Binds
   * - Hash of label and protocol, ``_19027_/A1``, from ``u_field_1/label_out_label[5]`` (setup) and ``u_delay.data[10][7]`` (hold)
     - func
     - +5.4 (1,196.3 / 1,201.7)
     - +119.5 (458.4 / 338.9)
     - +295.2 (822.7 / 527.5)
     - +357.8 (667.1 / 1,024.9)
     - +77.9
     - setup at SS
   * - Lookup marker, ``_19027_/A2`` and ``_19026_/B``, from ``u_delay.marker[10]``
     - func
     - +263.1 (971.0 / 1,234.1)
     - +89.2 (420.5 / 331.3)
     - +233.8 (748.2 / 514.4)
     - +507.4 (537.1 / 1,044.5)
     - +53.9
     - neither
   * - Configuration write address, ``_19026_/A``, from ``u_command.copy_index[7]``
     - func
     - +294.1 (931.9 / 1,226.1)
     - +59.4 (395.2 / 335.8)
     - +196.3 (718.7 / 522.4)
     - +532.8 (507.2 / 1,039.9)
     - +24.1
     - hold at FF
   * - BIST address, ``_19292_/B2``, from ``u_rule.g_ram[0].u_bist.row[7]``
     - bist
     - +367.8 (879.6 / 1,247.4)
     - +73.2 (397.7 / 324.5)
     - +225.5 (726.6 / 501.1)
     - +578.2 (473.0 / 1,051.2)
     - +37.0
     - both in bist, where it is the only leg
   * - BIST select, ``_19292_/A1`` and ``_19292_/B1``, from ``u_rule.bist_select[0]``
     - flow's constraints only
     - +249.0 (991.2 / 1,240.3)
     - +84.6 (412.6 / 328.1)
     - +225.3 (733.5 / 508.2)
     - +511.6 (536.0 / 1,047.7)
     - +49.3
     - neither

The label's leg binds setup at SS through 11 stages, and the configuration write address binds hold at FF through four cells (``INVx2``, ``NAND2xp67``, ``OAI21x1``, ``AO32x1``) and the two hold cells. Sign-off read the same endpoint in func at +4.9 ps setup and +196.7 ps hold at SS and at +363.1 ps setup and +59.4 ps hold at FF, and in bist at +367.3, +225.5, +578.1 and +73.2 ps. The memory's hold requirement is the view's 50 ps at every corner. The column without the ``HB4xp67`` is an estimate from a second pass with the cell's arcs set to zero delay, which keeps its pin load and wires. It agrees within 1 ps with the cell's delay subtracted from each hold path.

The cell first appears after global route (``5_1_grt.odb``), where the hold repair before routing runs. It went onto the net to which the repair after the tree had already given two ``BUFx2`` (``hold14858`` and ``hold14859``). The routed ECO then read this endpoint 20.9 ps short of setup and took out ``hold14859``. It takes out ``BUF`` cells only (``flow/classifier/eco.tcl``), so the ``HB4xp67`` stayed. The repair's log gives no figures by endpoint, so the hold that it read on this endpoint at global route, and which leg was short then, could not be obtained. On sign-off's extraction no leg needs the cell, because without it the least hold at FF is +24.1 ps by the estimate, on the write address, above the flow's 13 ps hold margin.

Lines from the reports::

  4_cts.odb: _06408_ -> _19292_(AO32x1_ASAP7_75t_R)/Y hold14858(BUFx2_ASAP7_75t_R)/A
  5_1_grt.odb: _06408_ -> _19292_(AO32x1_ASAP7_75t_R)/Y hold17846(HB4xp67_ASAP7_75t_R)/A
  eco: u_rule.u_rule_ram0.u_ram/addr_in[7] setup -20.9 ps, hold 73.9 ps: hold14859 out
       1    0.7038    0.0338    0.1081    1.1444 v hold17846/Y (HB4xp67_ASAP7_75t_R)

Short-leg fix for the next revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without the ``HB4xp67`` every leg keeps at least +24.1 ps of hold at FF by the estimate, so no short leg needs a delay to meet the flow's margin. To keep today's hold on the short legs instead, a delay of about 35 ps at FF would go on each of them. It would go at ``_19026_/A`` for the write address (net ``_05728_``, between the ``INVx2`` ``_18630_`` and the NAND2), at ``_19027_/A2`` and ``_19026_/B`` for the marker, and at ``_19292_/B2`` for the BIST address, where ``hold13229`` (``BUFx2``) already sits. The select's legs already pass through ``HB4xp67`` cells of their own (``hold13214``, ``hold13216`` and ``hold17705``). The marker's nets have 14 and 17 loads, so a delay for this bit alone belongs at the pins. Without the cell these legs have 355.6 to 475.3 ps of setup to spare at SS.

The label's leg would gain the cell's delay at SS, 84.7 ps in flat timing (from +5.4 to +90.1 ps) and 108.1 ps by sign-off's report. The top's setup in func at SS would then be bound by ``pay_in_data[200]`` into ``u_payload.stage1[200]`` at +5.1 ps.

Release 1.6 gave the 4,096 top's routed ECO a step that takes out delay cells as well as buffers wherever the cell's output keeps enough hold without it (``ECO_SETUP_HOLD_CELLS``). That step is the grade's candidate for this cell. The grade's configuration keeps it off, so its layout stays as released.

Left open on this path
~~~~~~~~~~~~~~~~~~~~~~

* The hold that the global route repair read on this endpoint was not obtained.
* Removing the cell was estimated in flat timing only. Sign-off's own timing of the top on the partition's views was not run without it.
* ``_19026_`` also drives ``_19588_``, and ``_19027_`` also drives ``_19029_``, so a delay at ``_19026_/A`` would reach other address muxes, whose slacks were not examined.
* TT was not run.

Hold buffers
------------

.. list-table:: Hold buffers of the top by the class of their paths (``make recovery_figures``)
   :header-rows: 1

   * - Class
     - tr-06
     - top1g2-01, this class only
     - top1g2-01, shared with another class
   * - key and payload inputs
     - 1,509
     - 1,506
     - 126
   * - other input ports
     - 81
     - 81
     - 2
   * - payload stages
     - 654
     - 654
     - 0
   * - partition outputs into the top
     - 106
     - 106
     - 73
   * - scan shift
     - 1,327
     - 1,327
     - 20
   * - other register paths
     - 1,486
     - 1,486
     - 221
   * - total (limit 6,809)
     - 5,383
     - 5,381
     -

Of the other register paths, 1,255 buffers end at the rule memories. The two partition clock delay buffers are not hold buffers and are not counted.

Power, drop and area
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``field_tree_1g2``
     - ``classifier_1g2``
   * - power in the peak window at TT
     - 26.28 mW (``u_field_0``), leakage 0.033 mW; ``u_field_1`` 26.28 mW
     - 153.99 mW for the block with its four partitions, sign-off's figure; the top's own cells 25.95 mW, rule memories 22.90 mW, leakage 0.17 mW
   * - sign-off's drop in the window
     - 0.245% (1.71 mV, VSS)
     - 1.126% (7.88 mV, VSS)
   * - worst drop at a partition instance, 1.25 times the window's power, both levels added (limit 21.0 mV)
     -
     - 9.44 mV, VDD at ``u_field_1``
   * - SLVT share of cells (limit 28%)
     - 9.2%
     - 17.6%
   * - routed utilization
     - 53.8% (floorplan check 52.0 to 54.0%, every item passed)
     - 76.4% of the die
   * - cells, synthesized and placed, spare cells apart
     - 15,135 and 21,745
     - 17,235 and 34,181; block 121,161 placed
   * - spare cells
     - 396 in 36 clusters (1.82%), farthest row point 18.4 um
     - 737 in 67 clusters (2.16%), farthest row point 19.0 um

The top's run read the partition's own report (``[[macro]] report``), so the block's power and the drop at each instance are sign-off's figures. tr-06's top had found no partition report and counted the partitions by their Liberty only. The top's power by part in the window: clock network 3.19 mW, registers 7.97, hold buffers 1.37, repair buffers 10.64, port buffers 0.63, other logic 1.98, rule memories 22.90 and partitions 105.14 mW.

Own checks
----------

On these layouts, with the make targets of the release run: the window check of both power runs, the other 32-bit field (26.275 mW against ``u_field_0``'s 26.285 mW), the scan shift simulation of the partition (80 chains of 223 to 224) and of the top with its partitions (100 chains), the four-state reset simulation of both levels, the SLVT share, the clock check with its three self-tests, flat timing, the floorplan check, the drop at each partition instance with its self-test, and the spare cells of both levels all passed. The netlists of both final databases are equivalent to the RTL (``make GRADE=1g2 field_tree_equiv`` on the final database, 5 macros compared at their pins; ``make GRADE=1g2 classifier_equiv_layout``, 8 boxes), with scan outputs off and ``scan_en`` at 0.

DRC seeds
---------

Beside the whole run's draw, sign-off's drc group ran with seeds 1 to 4 on the partition's final layout (``--only drc --seed N``, each in its own output folder), counted with ``scripts/drc_markers.py``:

.. list-table:: Partition DRC runs, 45 of 225 windows each
   :header-rows: 1

   * - Run
     - Verdict
     - Markers in judged rules
     - Markers in rules that stock blocks also break
   * - ft1g2-01, the whole run's draw
     - pass
     - 0
     - 19,421
   * - seeds 1 to 4
     - pass, pass, pass, pass
     - 0, 0, 0, 0
     - 18,591, 18,161, 18,149 and 18,028

The top's drc group ran with the same four seeds on top1g2-01's layout, one run at a time after the release run:

.. list-table:: Top DRC runs, 258 of 1,290 windows each
   :header-rows: 1

   * - Run
     - Verdict
     - Markers in judged rules
     - Markers in rules that stock blocks also break
   * - top1g2-01, the whole run's draw
     - pass
     - 0
     - 560,926 in 14 rules
   * - seeds 1 to 4
     - pass, pass, pass, pass
     - 0, 0, 0, 0
     - 544,060, 555,478, 558,322 and 552,257

The partition's unjudged markers lie in the same rules as release 1.1's (``V4.M5.AUX.2``, ``V2.M3.AUX.2``, ``LIG.S.4-5``, ``M1.S.2``, ``M4.S.5``, ``LIG.LISD.S.7``, ``V0.S.1``, ``M4.S.3``, ``M4.S.4``, ``GATE.S.1``).

Layout
------

.. image:: ../doc/images/classifier_1g2.png

The grade's routed top of top1g2-01, drawn up to M7 by ``flow/classifier/picture.py``, and below the grade's routed partition of ft1g2-01.

.. image:: ../doc/images/field_tree_1g2.png

The 1.06 GHz builds
-------------------

The partition clock step and the routed drop check's memory power changed shared files (``flow/classifier/eco.tcl``, ``flow/classifier/classifier.mk``), behind settings that only the grade sets. A fresh clone of fee2bca rebuilt both 1.06 GHz builds (``make field_tree classifier_final classifier_views``, then with ``LEAF=2048``) from release 1.4's build folders, and every database, DEF and view came out byte-equal to release 1.4's: ``field_tree`` final database ``64fc38b6``, DEF ``84fdbbd0``; ``classifier`` final database ``a0fd470a``, DEF ``e1010e83``, abstract ``0398b3d5``; ``field_tree_2k`` DEF ``2fe08f62``; ``classifier_2k`` DEF ``e8570fdc``. The GDS files differ only in the dates of their library and structure records, and are equal with those dates cleared.

Not checked
-----------

* Flat timing ran at SS and FF, not at TT.
* The hand-off package's mode constraints were read in a timing session with the package's netlist (``clk`` at 0.833 ns); as for the 1.06 GHz packages, their port budgets need sign-off's SDC helper to count from the propagated clock's mean arrival, which that session did not give.
