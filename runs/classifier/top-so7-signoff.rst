top-so7: the 4,096 top with its inputs' hold repaired from the mean arrival
===========================================================================

The 4,096 top was laid out again on the released partition (ft-11, its views unchanged) with the derivative's hold method at the key and payload inputs: the repair after the tree starts from the core clock's mean arrival, with no 20 ps lead, and may use the kit's ``HB4xp67`` delay cell. Every other setting before routing is top-so6's. Floorplan and placement came out byte-equal to top-so6's. The routed ECO gained three steps, each behind a setting of the 4,096 top alone, which the sections below derive. The layout of commit dd62f92 was signed off whole with ``--record`` (sign-off command 1.6d), with power and IR in the peak window (497,832 to 501,604 ns), and gave SIGNOFF PASS. The released layout, commit 62531a1 (hr-07), adds one threshold swap on a clock leaf and was signed off whole in the release run rel-1.6.

Lines from the report of top-so7::

  PASS  slack        54 of 54 items passed, 84 s
  PASS  power        4 of 4 items passed, 426 s
      note: activity is counted from 497832 to 501604 ns of the run's 501634
      note: each field_tree counts with the 22.94 mW of its own run
  PASS  ir           2 of 2 items passed, 800 s
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS classifier: 30 passed; not applicable: frozen, antenna, faults, record
  figures: ... power_mw=133.89 period_ns=0.943 setup_slack_ns=0.078356 hold_slack_ns=0.017044
  peak_memory: signoff run classifier: peak 22.33 GB in the command's processes, 1282 s

Cause and fix
-------------

With the lead gone, the repair after the tree took 1,645 hold buffers and the repair at global route 1,104, against 4,136 and 1,166 in top-so6, and the routed ECO's hold step added 1,053 (1,003). The first whole run of this layout (hr-01) read setup at SS at +59.7 ps, under release 1.4's +60.6 ps, on ``key_in_valid`` into the key buffer's rows. Row 2's path carried two hold cells on the valid's stem (an ``HB2xp67`` and a ``BUFx2``, 102 ps at SS), and row 0's an ``HB1xp67`` ahead of its write enable, while hold at FF on those rows stood at +41 ps and over. That run also failed ``levels``, because the partition's sign-off folder held a run of an earlier GDS of the same layout, and the partition was signed off again on its current GDS before top-so7.

The routed ECO's setup step took out only buffers, and only for endpoints within 20 ps of setup, so it did nothing here. Each attempt below was an ECO stage on the same routed database, judged by sign-off's timing (``--only timing``) and by flat timing on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO change
     - top setup SS / hold FF (ps)
     - flat setup SS / hold FF (ps)
     - kept
   * - hr-01
     - none
     - +59.7 / +17.0
     - not run
     - no, setup under +60.6
   * - hr-02
     - the setup step reads endpoints within 70 ps (buffers only, as before)
     - +58.8 / +17.0
     - not run
     - no, it took out row 2's ``BUFx2``, and row 0, with a delay cell only, became the worst
   * - hr-03
     - the step may take out delay cells too, where the cell's output keeps 20 ps of hold without it
     - +69.0 / +17.0
     - +60.2 / +14.4
     - no, flat hold on row 0 (``u_key.buffer[0][99]``) and flat setup on the write word
   * - hr-04
     - the same with 25 ps kept, and SLVT twins for every cell on the paths under 75 ps by the flow's extraction
     - not run
     - not run
     - no, the flow's hold fell from +17.4 to +7.4 ps, with registers and clock gates of those paths swapped too
   * - hr-05
     - the same, with registers, clock gates and clock buffers left alone
     - +78.4 / +17.0
     - +75.8 / +17.0
     - yes (top-so7)
   * - hr-06
     - the lone clock leaf that the ECO moves also takes its SLVT twin where the flow reads its flops after the clock's latest
     - not run
     - not run
     - no, the flow read it under that flop and swapped nothing
   * - hr-07
     - the moved leaf takes its SLVT twin in any case
     - not run
     - +75.8 / +17.0
     - yes (released)

The setup step now reads the hold slack of each candidate cell's output, which covers every endpoint that the cell drives, less the cell's least delay. In hr-03 the ``HB1xp67`` ahead of row 0's enable passed that test in the flow's view at 23.4 ps, and flat timing then read row 0's hold at +14.4 ps, since the flat block's mean clock arrival, against which the key input is timed, differs from the top's. With 25 ps kept it stays. Flat timing of hr-03 also read the write word's check bits from the copy registers at +60.2 ps (``copy_data[152]`` to ``write_word[225]``), where release 1.5 had +65.0 ps, and the flow's own extraction read that path at +50.7 ps. The threshold step gives the 177 cells of the 57 paths under 75 ps their SLVT twins. It leaves hold cells, registers, clock gates and clock buffers alone and needs no new routing.

The ECO's own lines::

  eco: u_key.buffer[2][85]$_DFFE_PP_/D setup 55.8 ps, hold15442 BUFx2_ASAP7_75t_R hold 42.8 ps less 16.5 ps: out
  eco: u_command.state[1]$_DFFE_PP_/D setup 64.2 ps, hold16954 BUFx2_ASAP7_75t_R hold 46.7 ps less 13.6 ps: out
  eco: u_rule.u_rule_ram2.u_ram/addr_in[4] setup 66.1 ps, hold11771 BUFx2_ASAP7_75t_L hold 46.3 ps less 16.4 ps: out
  eco: u_rule.u_rule_ram3.u_ram/wd_in[214] setup 67.0 ps, hold11664 HB2xp67_ASAP7_75t_R hold 48.6 ps less 23.5 ps: out
  eco: 177 cells to SLVT on 57 paths under 75 ps
  eco: clkbuf_leaf_91_clk, moved, to BUFx4f_ASAP7_75t_SL

The clock check of top-so7 read the block's flops on ``clk`` within 27.0 ps at SS and 27.2 ps at FF, over the 27 ps budget at FF. The FF spread ran from ``u_field_1``'s earliest flop (227.9 ps) to ``u_delay.data[8][20]`` (255.1 ps), the one flop on the clock leaf that the ECO moves onto a nearer driver, as in top-so6, and the top's latest flop at both corners. The partitions' clock pins arrived 1 to 2 ps earlier at FF than in top-so6. In hr-07 the moved leaf takes its SLVT twin, and the same check on sign-off's extraction of that layout reads 27.0 ps at SS and 25.6 ps at FF. The flow's estimate of the moved leaf's new wire put its flop under the clock's latest, which is why hr-06 swapped nothing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target or guard
     - top-so6 (releases 1.4 and 1.5)
     - top-so7
   * - setup at SS, top / flat, every mode
     - at least +60.6 / +64.1 ps
     - +60.6 / +62.0 ps
     - +78.4 / +75.8 ps
   * - hold at FF, top / flat, every mode
     - at least +16.9 / +17.0 ps
     - +16.9 / +17.0 ps
     - +17.0 / +17.0 ps
   * - top hold buffers
     - fewer than 6,305
     - 6,305
     - 3,798
   * - block power, peak window
     - under 134.93 mW
     - 134.93 mW
     - 133.89 mW
   * - block's flops on ``clk``, SS / FF, sign-off's extraction
     - within 27 ps
     - 26.5 / 26.3 ps
     - 27.0 / 27.2 ps (hr-07: 27.0 / 25.6 ps)
   * - top tree levels
     - at most 12
     - 12
     - 12
   * - sign-off's drop at the window's power, VDD / VSS
     - 2%
     - 1.067% / 0.899%
     - 0.966% / 0.876%
   * - worst drop at a partition instance, 1.25 times the window's power
     - 21.0 mV a rail
     - 9.52 mV, VDD at ``u_field_1``
     - 8.99 mV, VDD at ``u_field_1``
   * - SLVT share, partition / top
     - at most 28%
     - 7.7% / 11.5%
     - 7.7% / 12.3%
   * - placed cells of the top, spare cells apart
     -
     - 34,816
     - 32,286

The worst hold at FF stays where it was, a scan hop in the payload's stage-2 column (``u_payload.stage2[440]`` to ``stage2[486]``, +17.0 ps at the top and in flat timing). The inputs' repair from the mean arrival leaves no lower hold: the least hold on a key or payload input path is +40.9 ps at FF at the top.

.. list-table:: Hold buffers of the top by the class of their paths (``make recovery_figures``)
   :header-rows: 1

   * - Class
     - top-so6
     - top-so7
   * - key and payload inputs
     - 3,048
     - 1,388
   * - other input ports
     - 197
     - 110
   * - payload stages
     - 306
     - 0
   * - partition outputs into the top
     - 69
     - 34
   * - scan shift
     - 945
     - 874
   * - other register paths
     - 1,579
     - 1,207
   * - shared by two classes
     - 161
     - 185
   * - total
     - 6,305
     - 3,798

.. list-table:: Power by part in the window (mW, TT)
   :header-rows: 1

   * - Part
     - top-so6
     - top-so7
   * - clock network
     - 2.71
     - 2.70
   * - registers
     - 7.02
     - 7.01
   * - hold buffers
     - 1.73
     - 0.47
   * - repair buffers
     - 8.99
     - 9.12
   * - port buffers
     - 0.74
     - 0.89
   * - other logic
     - 1.66
     - 1.64
   * - rule memories
     - 20.21
     - 20.21
   * - four partitions
     - 91.75
     - 91.75
   * - leakage, every instance
     - 0.10
     - 0.10
   * - block
     - 134.93
     - 133.89

Own checks and equivalence
--------------------------

On top-so7's layout, with the make targets of ``make signoff``: the window check of both power runs, the other 32-bit field (22.920 mW against ``u_field_0``'s 22.938 mW), the scan shift simulation of the partition (20 chains) and of the top with its partitions (100 chains), the four-state reset simulation of both levels, the SLVT share, flat timing at SS, TT and FF, the floorplan check, the drop at each partition instance with its self-test, and the spare cells of both levels passed. The clock check failed at FF as set out above. The netlist of the final database is equivalent to the RTL (``make classifier_equiv_layout``, 8 boxes, with ``scan_en`` at 0). Sign-off's drc group ran with seeds 1 and 2 on top-so7's layout and passed with no marker in a judged rule (543,521 and 553,096 markers in the 14 rules that stock blocks also break).

Not checked on top-so7
----------------------

* Seeds 3 and 4 were stopped on top-so7's layout when hr-07 superseded it. The released layout passed all four seeds with no marker in a judged rule (runs/rel-1.6.rst).
* hr-02 to hr-05 were judged by sign-off's timing group and flat timing before top-so7's whole run, and hr-07 by flat timing and the clock check only. The released layout's full sign-off is the release run's.
