Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. That review gave R1 to R12. The write and reset handling of the specification was reviewed again after it changed, which gave R13 to R15. The reset sweeps that followed RTL freeze gave R16. The plan of the 2,048-interval derivative was reviewed for all three kinds of fault together, which gave R17 to R19. The plan of the clock and power recovery of release 1.3 was read against the released layouts and their run records, which gave R20 to R23. Release 1.3's run records and documents were then read against the requirements, and the plan of the peak power window was read once more, which gave R24 to R30. Release 1.4 and the plan of the 1.20 GHz speed grade were read for faults in operation, at limits and mode changes, and against the budgets, which gave R31 to R35. Release 1.5's release record and the grade's worst path were read, which gave R36 and R37. Release 1.6's mode constraints were read against Plan, section Clocks, which gave R38. Each fix is now part of Plan or Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Writes could take only a slot without a key. With a key in every cycle a ring write never entered, busy stayed high and every later command was refused.
     - high
     - A slip buffer of three keys at E0. A write takes the next slot only while the key at the head of the buffer has waited under three cycles, each write delays the keys behind it by one cycle, and idle cycles drain the buffer. Latency stays at most 20. The first rule (a write passes whenever the buffer has room) let a key wait 21 cycles behind a buffer that an idle cycle had just drained, which the writes run found.
     - writes
   * - R2
     - The staging registers were not protected. Software refilled them for bucket 18 while the write of bucket 17 waited, and bucket 17 was written with the entries of 18 under fresh check bits, with no error seen. A ring reset in the same window wrote reset values.
     - high
     - Staging writes and commands are refused and counted while busy. The core copies the staging data and the command on the synchronized request and acknowledges after the memory write.
     - handshake, ring_reset
   * - R3
     - The default action was a ring register read directly by the core pipeline. A change during a stream of misses could give a value never written (0x0000_0101 during a change from 0x01 to 0x100) or a metastable one, and a ring reset alone changed the action of every miss.
     - medium
     - The default action is a core register, written by the command and its marker at E16.
     - writes, ring_reset, the crossing check of sign-off
   * - R4
     - A BIST left zeros in every macro, which are valid codewords. All lookups then gave the default action with hit and error at 0, for about 180,000 lookups, and nothing showed it.
     - medium
     - ``BIST_START`` sets the tables-invalid flag, which forces ``act_out_error`` until ``CLEAR_INVALID``.
     - bist
   * - R5
     - Level 0 had no corrected register before its compare. A key right behind a level-0 write compared against the old word and got a label 512 too low. Correction and compare in one cycle also took about 890 to 915 ps of the 943 ps period.
     - high
     - A registered corrected copy of level 0, loaded from the write data at the same edge as the stored word and refreshed from the corrected stored word in other cycles.
     - writes (a key right behind a write at each level, the rule table and the default action), placed timing of the level-0 and level-1 stages at SS
   * - R6
     - Level 1 selected one of eight 233-bit words and corrected it in one cycle, about 815 ps before wiring against about 872 ps available.
     - medium
     - The selected raw word is registered at E3 and corrected at E4.
     - placed timing of the level-0 and level-1 stages at SS
   * - R7
     - The pipeline had 18 registers (E0 to E17), so the latency was 18 and not 17. With the slip buffer and one repeater stage it would have reached 22 against the limit of 21.
     - medium
     - The pipeline was recounted and cut to 17 registers by merging the hash into the label transfer and selecting the action into the output register. The largest latency is 20, with one stage spare.
     - workload, figure ``latency_cycles`` against its goal
   * - R8
     - Unused boundaries written as all ones gave the key 255.255.255.255 the label 4095 instead of its rank (2,999 with 3,000 intervals), so its rules missed. In the 2,048-interval build the same key reached level-3 bank 1, which does not exist there.
     - medium
     - An unused boundary is written as zero and never counts. Labels equal ranks for every key, and in the 2,048-interval build child 0 never exceeds 3.
     - edges (keys of all zeros and all ones, keys equal to each boundary, partly filled trees, a tree filled for 2,048 intervals), lookup
   * - R9
     - The partition outline was sized from synthesis area. Scan, the clock tree and repair add 20 to 40% to the cells, which gave 57 to 60% utilization on 141 x 141 um against the 53% target.
     - medium
     - The outline is sized from the expected routed area, about 149 x 149 um, and is sized again from the first routed partition before it is fixed.
     - the own utilization script on the routed partition, 53% within one point
   * - R10
     - With about 8.3 mA a bump and a single source point per bump, scaled from the kit's measured case, the top's drop came to about 3.9% against 1.9% allotted. The checkerboard also keeps any M9 strap from running through a bump column.
     - high
     - Each bump is an M9 pad given as several source points. An M8 strap pair runs under every bump row with vias to the pad's own net only, and M9 pairs run between the columns. The split became 0.4% for the partition and 2.0% for the top.
     - the IR run per partition instance, on the first top floorplan and at sign-off
   * - R11
     - The fakeram Liberty views charge about 2.85 mW of clock power to each macro at 1.06 GHz. Sign-off added it to the per-instance figures and counted 138 mW of SRAM power instead of 69.6 mW.
     - high
     - Sign-off reads run-time copies of the three fakeram views with internal power and leakage set to zero, so the per-instance figures alone carry the SRAM power.
     - the power report's macro power, equal to the per-instance figures summed over the 24 macros
   * - R12
     - A 37 um band of M6 without straps, kept for the payload bus, left partition M5 pins 18 um from their nearest feed. That is about 0.38% of drop that neither level counted.
     - medium
     - M6 strap pairs about 10 um apart, with the bus spread over the gaps between them.
     - the own IR script along the partitions' M5 pins, at each instance
   * - R13
     - Keys arrived every cycle, the slip buffer was full and the core held write W1. A ring reset dropped the request, software then issued W2, and the acknowledge of W1 was taken as that of W2. W2 was never carried out.
     - high
     - When the request falls before the acknowledge, the core finishes the copied write without acknowledging it, and only after that takes a high request as a new command.
     - ring_reset
   * - R14
     - The tables-invalid flag had no reset state. After a core reset alone during a BIST, or after power-up, lookups used invalid tables with ``act_out_error`` at 0.
     - high
     - Every core reset sets the flag.
     - core_reset, bist
   * - R15
     - Table writes and ``CLEAR_INVALID`` were undefined during a BIST. A write could be lost and still reported done, and a clear during the run left the flag at 0 while the BIST overwrote the tables.
     - medium
     - During a BIST the core refuses ``WRITE``, ``WRITE_DEFAULT``, ``BIST_START`` and ``CLEAR_INVALID`` with no effect, and reports the refusal in ``STATUS`` bit 1.
     - bist
   * - R16
     - A core reset that began one cycle after the core raised the acknowledge of a ``SNAPSHOT`` cleared the acknowledge again, so the ring domain saw a pulse of one core cycle. Depending on the clocks' phase, the ring took it, took the snapshot and dropped the request, while the core, which had not seen the request fall, ran the command again after the reset and raised a second acknowledge. The ring's busy flag then rose again with no command pending (``STATUS`` read busy 0, then 1), and a command sent in that window would have taken the stray acknowledge and snapshot as its own. Found after RTL freeze by the reset sweep of the core_reset run, in 10 of 12 seeds.
     - high
     - A raised acknowledge now falls only with the synchronized request, through a core reset too, and the core starts a command only while its acknowledge is low. A reset before the acknowledge still reruns the command. Interface, section Resets, states both cases. This is the only RTL change after freeze, and it touches the top's command core alone.
     - core_reset, both_resets

   * - R17
     - In the derivative, a BIST ended only when all 24 done bits were 1. With the missing bank read as absent (done 0) the BIST never ended, every later write was refused and every lookup gave the default action with error set until a core reset. Read as done and failed, ``BIST_FAIL`` read 0x0C6318 and every part would be rejected. The released RTL read the missing bank as passed, which hid both.
     - high
     - A BIST starts only the built macros and ends when every built macro is done. A macro that is not built reads 0 in both ``BIST_DONE`` and ``BIST_FAIL``, and software masks both with the build register's mask.
     - the derivative's build run (a fault in every built macro), and the first BIST of every derivative run
   * - R18
     - The first plan of the derivative counted root boundaries *b1* to *b3* and refused *b4* to *b7*, while the specification names them *b0* to *b6*. A tree filled from 2,047 boundaries has *b0* = B[511], so every key of rank 512 to 1,023 got label 511, and so on up to rank 2,046, and three quarters of lookups missed their rules with no error.
     - high
     - The root counts *b0* to *b2*. A root word with a nonzero *b3* to *b6*, and a write to a level-3 node of bank 1, are refused and leave the tables unchanged.
     - the derivative's full_tree and build runs, with the model
   * - R19
     - A build register in both builds would change the released 4,096 RTL, so its layouts would no longer match what was signed off. In the derivative alone, and with one ``ID`` for both, software that serves both builds would read "no macros present" (an unmapped 0) on a 4,096 part.
     - medium
     - Every derivative change stands behind the define. The derivative has its own ``ID``, and a read of 0 at the build register means the 4,096 build with all 24 macros. Equivalence shows that the 4,096 build of the new RTL equals the released routed netlist of each level.
     - run eq-4096-1.2 (equivalence of the 4,096 build against the released routed netlists); the reads of ``ID`` and the build register after reset in every run of both builds
   * - R20
     - The partition's clock-tree path was bounded at release 1.0's 264 ps, the view's entry at a 320 ps input slew that the pin never sees. At the pins' own slew (about 20 ps) release 1.0 gives 233.5 ps and release 1.1 267.0 ps, so a view reading 264 ps at the pin would pass while still about 30 ps late, which is nearly all of the regression that deepened the top's tree.
     - high
     - No entry of the partition view's clock-tree path, early or late, rise or fall, may exceed release 1.0's at the same input slew, at SS and at FF. ``make tree_path`` compares the views entry by entry with tables taken from release 1.0's views, and fails on any entry over.
     - ``tree_path`` on the views of ft-10 (Plan, section Clock tree), and its self-test
   * - R21
     - The targets of 14 levels and 6,809 hold buffers were reached only on release 1.0's placement, which had no spare cells. On top-so4's placement, release 1.0's partition view still gives 18 levels and 5,572 hold buffers from the tree's repair, and with the partitions off the tree the registers alone need 14 levels (479 to 487 ps) against 12 (411 to 422 ps). Recovering the partition's view alone would not meet the targets.
     - high
     - A trial came first: the top placed anew with its spares, the recovered view and the mean-based delay buffers, through global routing's hold repair, with the register tree alone traced on that placement. The top's register tree is held to 12 levels as a target of its own.
     - run rec-01 (the trial), then top-so5 with the tree levels, hold buffers by endpoint class and power breakdown
   * - R22
     - The first plan swapped SLVT cells with setup to spare to slower thresholds for leakage. At TT the block's SLVT cells leak about 0.2 mW against 1.5 mW to recover, while each swap spends setup that a metal-only fix cannot buy back and could undo the slew ECO's drivers. The power target was also top-so2's 108.2 mW, from before the last RTL change, where release 1.0 measured 108.07 mW (top-so3).
     - high
     - No cell's threshold is changed for leakage, and leakage is reported in the breakdown only. The power target is 108.07 mW. Setup at SS is a target at release 1.0's +33.8 ps (top) and +34.7 ps (flat), and no margin may fall below its release 1.2 figure.
     - sign-off's power figure and the breakdown of rec-00 and top-so5, and the slack of every level against the guards
   * - R23
     - The derivative had no setup or hold guard. The 4,096 build's figures do not apply to it (its partition's hold, +13.3 ps, is below the 4,096 partition's), and the shared hooks lay it out again.
     - medium
     - The derivative keeps its release 1.2 margins (setup +50.4, +30.1 and +32.4 ps, hold +13.3, +10.5 and +10.6 ps) and ends no worse on tree levels, top hold buffers, block skew and power.
     - runs ft2k-02 and top2k-03 with ``--record``, and the own flat timing and clock checks
   * - R24
     - No level's power check had a window, so every power figure was a mean over the whole workload run, in which keys fill under 1% of the time after the ring loads the tables. A partition's 9,740 logic cells drew 0.03 mW and the top's 12,392 drew 0.22 mW on a workload that compares every key at every level each cycle, and the drop at 1.25 times the peak rested on the same means.
     - high
     - The bench marks its 4,000 cycles of back-to-back keys with no write pending, each level's power check reads that window, and power and IR are signed off again at every level of both builds (Plan, section Power).
     - every level's power run with the window and ``--record``; ``own_window`` on each, and its self-test; the drop at each partition instance
   * - R25
     - The 4,096 block's flops spread over 29.9 ps at FF on sign-off's extraction (26.5 ps at SS), against the 30 ps budget, while the flow's own extraction of the same layout read 22.3 ps at FF. A change judged on the flow's parasitics could pass where sign-off's fail.
     - medium
     - The block's flops lie within 27.0 ps at SS and at FF on sign-off's extraction, and the clock check of the 4,096 build holds them to it. A metal-only change is judged on its own sign-off extraction.
     - the clock check at SS and FF on sign-off's parasitics of top-so6 (``clock_tree``, ``clock_extremes``); the spare-flop change repeated on it (top-eco3)
   * - R26
     - The derivative's hold buffers and power were listed as open after one swept setting and after no attempt at all.
     - medium
     - Each stands open only after three different attempts at its cause, each recorded with its figures. Power is judged in the window on both layouts.
     - the derivative top's sign-off run with ``--record`` and the attempts' run records
   * - R27
     - Release 1.3's power target (108.07 mW) and figure (107.48 mW) are whole-run means. A window figure held against the old target would read as a miss with no change to the design, and a release 1.2 top measured after the new partition would read the new partition's power.
     - high
     - The layouts of releases 1.0, 1.2 and 1.3 are measured in the window, each top reading its own partition's report. A figure that is not restated is named as a whole-run mean.
     - run win-01 (both levels of each release, split by part)
   * - R28
     - The bench held its window as a cycle count. Printed as a marker, cycle 185,000 would be read as 185,000 ns, and the whole window would fall after the keys while a check of its length still passed.
     - medium
     - The markers are simulation times in ns of the window's first and last clock edge, and the window check requires ``key_in_valid`` high in every cycle of the window.
     - ``own_window`` on every level's power run; its self-test with markers in cycles and with a window over the table load; the window over the table load in win-00
   * - R29
     - The plan held each level's sign-off drop to its 0.4% and 2.0% at 1.25 times the power. Those shares are already 3% at 1.25 times divided by 1.25, so the factor was counted twice, and a top at 1.8% that meets the requirement would have been called a miss. The plan also offered the bumps as a fix, which the package fixes.
     - medium
     - Sign-off's IR check runs at the window's own power. Only the check at each partition instance scales by 1.25, against 21.0 mV per rail. A miss is fixed in the grid or in the pads' connections.
     - sign-off's IR check at each level and the drop at each partition instance, in both builds
   * - R30
     - Every partition instance was given ``u_field_0``'s power as the busiest, but fields 0 and 1 are both 32-bit addresses with full trees, and ``u_field_1`` has the worst drop in both builds.
     - medium
     - The partition's power is measured in the window for ``u_field_0`` and for ``u_field_1``, and the design names the larger, which every instance takes at the top and in the drop at each instance.
     - ``own_partition_power`` in both builds (``u_field_0`` 22.94 mW against 22.92 mW in the 4,096 build, 16.50 mW against 16.45 mW in the derivative)
   * - R31
     - The 4,096 top repairs the key and payload inputs from 20 ps ahead of the mean arrival, for a shift-mode check between the clocks that no longer exists, where the derivative top has dropped that lead (6,305 hold buffers against 4,328). The routed repair's delay cell on ``key_in_valid`` to ``u_key.buffer[2][116]`` left the 4,096 flat setup at +62.0 ps, under release 1.3's +64.1 ps.
     - low
     - The speed grade's top repairs those inputs from the mean arrival once the tree is built, with the kit's delay cell, and holds at most 6,809 hold buffers. In release 1.6 the 4,096 top does the same, and its routed ECO takes out hold and delay cells on paths near setup where their outputs keep 25 ps of hold.
     - top1g2-01, SIGNOFF PASS with 5,381 hold buffers by endpoint class (1,506 on the key and payload inputs), and flat timing at +5.4 ps of setup and +12.7 ps of hold; for the 4,096 top, top-so7 (SIGNOFF PASS, 3,798 hold buffers, 1,388 on the key and payload inputs, block 133.89 mW) and the release run rel-1.6, with flat timing at +75.8 ps of setup and +17.0 ps of hold
   * - R32
     - The bench counted its crossing spans in core edges at 5.302 core cycles a ring cycle (26, 37, 47, 84) and found each quarter of the core period by waiting at most 40 ring cycles for the phase to drift. At 0.833 ns the snapshot handshake ends 29 or 30 core edges in and the phase drifts 2 ps a ring cycle, so the reset and snapshot runs fail at both levels, and with them the speed grade's netlist runs and mutants.
     - high
     - The bench derives its spans and ring edges from the periods it measures and sets the ring clock's phase for each swept request. It keeps every result at 0.943 ns and passes at 0.833 ns, and is held fixed for the speed grade from then on.
     - every bench run of both levels at 0.943 ns against release 1.4's bench, every run at 0.833, 0.890 and 1.000 ns, and a handshake fault caught at 0.833 ns
   * - R33
     - The plan counted a memory's useful skew inside the block's 27 ps spread of flops. The rule memories sit 46 to 61 ps after the top's flops' mean by design, so the released top would fail that rule, and the partition would lose the memory-clock room that its compare-into-address paths need.
     - high
     - Flops alone are held to 27 ps. Each memory stays 0 to 70 ps after the mean of its level's flops, as in the released clock check, and may move within that window. The grade's routed ECO balances each partition's clock to the top's registers, since the tree builder balances a partition by its latest flop.
     - the clock check of ft1g2-01 and top1g2-01 at SS and FF on sign-off's parasitics: the block's flops within 23.5 and 25.9 ps (37.7 and 35.3 ps in tr-06), memories 1.7 to 60.1 ps after their level's flops' mean
   * - R34
     - At the top a rule memory sits between the path into its address (+60.6 ps or less at 0.943 ns) and the path out of its read data (about +80 ps). Both lose 110 ps at 0.833 ns, and their sum, about -80 to -106 ps, is the same wherever the memory is clocked, so moving the memory's clock cannot close it.
     - high
     - The pair is budgeted as one summed figure and closed by placement and sizing. A trial at placement comes first, and the grade's period is set from it if a level is more than 5% short.
     - the trial's run record, with the pair's summed slack and each level's worst placed slack and fastest period
   * - R35
     - The outline is fixed and the floorplan check holds the routed partition to 52.0 to 54.0% utilization. ft-11 is at 53.3%, which leaves the speed grade about 139 um2 (4% of the partition's cell area) for sizing and repair, while a repair margin of 45 ps would chase about 76 ps on every endpoint within 45 ps of failing.
     - medium
     - Threshold swaps come before upsizing, and the repair's margin is set by what the paths need.
     - the trial's utilization and SLVT share, and the floorplan check on the speed grade's routed partition
   * - R36
     - Release 1.5's record joins four runs in one clone. Three builds' ``make signoff`` were started side by side, the three tops' sign-off ran out of the machine's 47 GB, the kernel ended two of them, and the rest was redone step by step. No run of the documented command reached its end.
     - medium
     - The release is one ``make signoff`` from a fresh clone, alone on the machine and run to its end, which builds the three products one after another. Each level's sign-off runs under a memory meter.
     - the release run rel-1.6: its start and end, the verdicts at all six levels and each level's sign-off peak memory
   * - R37
     - The grade top's worst setup path, +4.9 ps from ``u_field_1/label_out_label`` into ``u_rule.u_rule_ram0.u_ram/addr_in``, carries an ``HB4xp67`` that the hold repair added for the address's 50 ps of hold at FF. A fix on the short legs would free most of its delay, but the payload input at +5.1 ps would still bound the top.
     - low
     - The grade's layout stays. Its record gives the path's legs at SS and FF, why the cell stands where it does and where a short-leg fix would go. The cell turned out to sit on the mux's output, 108.1 ps at SS, and not on the label's branch at 138 ps as first written.
     - the grade's run record, section Rule memory address path (``make path_legs`` on release 1.5's layout)
   * - R38
     - Shift mode held ``scan_en`` at 1 by case analysis at both levels of all three builds, so no sign-off mode timed it: a timer traces no path from a pin with a case value. A late ``scan_en``, or one that changes inside some flops' hold window, would corrupt the change between shift and capture on the tester, and no check would show it.
     - medium
     - Shift mode holds nothing by case analysis, so ``scan_en`` is timed as an input at the shift period at every scan flop's enable pin and clock gate's test enable, with 3.0 ns outside at the top and 6.0 ns at the partition.
     - sign-off's shift mode at all six levels and flat timing; ``make scan_en_paths`` for the paths from ``scan_en`` before and after the change (release run rel-1.7)

The first review also left four points to the specification, as open choices and not as faults: the ring packet format, the hash functions, the reset lengths and the order of BIST against writes. Interface now defines all four.
