tr-00 to tr-05: trial of the 1.20 GHz speed grade at placement
==============================================================

Both levels of the speed grade (``field_tree_1g2`` and ``classifier_1g2``) were synthesized at 0.833 ns and placed with scan flops stitched, clock gates, the clock tree, 5% OCV and the 28 ps and 8 ps uncertainties of the grade's constraints. The partition came first (``make GRADE=1g2 field_tree_trial_views``), and its views after the tree, with parasitics estimated from placement, carried the top (``make GRADE=1g2 classifier_cts FIELD_VIEWS=build/field_tree_1g2/trial_views``). The partition was also routed (``field_tree_final``) for the floorplan check's utilization. The top was not routed. Nothing of the trial ships, and the RTL is release 1.2's.

Each level was read after its tree with parasitics estimated from placement, setup at SS and hold at FF, each corner in a session of its own, in the functional and BIST modes of sign-off's constraints (``make GRADE=1g2 trial_timing``). The flat block was read from both levels' netlists and estimated parasitics (``make GRADE=1g2 flat_timing_trial`` with ``TRIAL_TOP_ODB`` and ``TRIAL_FIELD_ODB`` set to the databases after the tree). ``scripts/trial_groups.py`` sorts the worst path into every endpoint by cause, and ``trial_timing`` gives each memory's worst path into its inputs and out of its read data. The settings of tr-04 are those of commit 4062cbb, and a fresh clone of 1ddcc0e with an empty build folder rebuilt both levels' databases after the tree and the routed partition byte for byte.

Runs
----

tr-00 is the grade with the 4,096 build's settings, and every later run adds the change named in its row. A figure without a TNS has no failing endpoint.

.. list-table:: Worst setup slack at SS after the tree (func, ps), TNS in brackets
   :header-rows: 1

   * - Run
     - Change
     - Partition
     - Top
     - Flat block
   * - tr-00
     - the 4,096 build's settings at 0.833 ns
     - +62.5
     - -85.7 (-3,847)
     - -78.8 (-686)
   * - tr-01
     - the partition's flow holds its scan outputs 60 ps inside the top's share; the top repairs twice after the tree
     - +56.4
     - -3.2 (-4)
     - not read
   * - tr-02
     - the top's five westmost chains take their scan ports in the west strip
     - as tr-01
     - -41.8 (-64)
     - not read
   * - tr-03
     - the top swaps the cells of paths under 10 ps to SLVT after repair (68 cells)
     - as tr-01
     - +4.4
     - -30.4 (-61)
   * - tr-04
     - the partition repairs setup to 25 ps instead of 45 ps
     - +37.3
     - +10.3
     - -8.1 (-8)
   * - tr-04a
     - as tr-04, with a pass of threshold swaps alone before the partition's repair
     - +33.4 (flow's own figure)
     - not built
     - not read
   * - tr-04b
     - as tr-04, the top's repair without its finishing phase (``SKIP_LAST_GASP``)
     - as tr-04
     - -1.7 (-2)
     - not read
   * - tr-05
     - as tr-04, the partition's flow also holds its label outputs 30 ps inside the top's share
     - +36.3
     - +10.1
     - -7.8 (-8)

tr-04 is the trial's result. tr-04a and tr-05 were dropped because they cost area and gained nothing, and tr-04b shows what the top's finishing phase costs in SLVT cells. The BIST mode reads the same worst slack as func at both levels (+37.3 and +10.3 ps in tr-04), and hold at FF is +22.0 ps in the partition and +13.1 ps at the top, the flow's margins. The flat block reads +28.8 ps in bist and +4.1 ps of hold at FF, before any routed hold repair.

.. list-table:: Area, thresholds and hold buffers after the tree
   :header-rows: 1

   * - Run
     - Partition cell area (um2)
     - Partition utilization, placed / routed
     - Partition SLVT share
     - Top cell area (um2)
     - Top SLVT share
     - Top hold buffers
   * - 4,096 build (ft-11, top-so6 flow)
     - 3,262.3
     - 53.3% / 53.3%
     - 6.3%
     - 4,195.1
     - 9.7%
     - 4,136
   * - tr-00
     - 3,317.0
     - 53.6% / not routed
     - 10.5%
     - 4,039.8
     - 11.6%
     - 2,781
   * - tr-01
     - 3,333.2
     - 53.7% / 54.1%
     - 14.9%
     - 4,096.6
     - 15.5%
     - 2,196
   * - tr-02
     - as tr-01
     - as tr-01
     - as tr-01
     - 4,169.5
     - 15.5%
     - 2,428
   * - tr-04
     - 3,333.0
     - 53.7% / 53.8%
     - 6.6% / 9.2% routed
     - 4,261.5
     - 26.7%
     - 2,699
   * - tr-04a
     - not read
     - 53.7% / 53.9%
     - not read
     - not built
     - not built
     - not built
   * - tr-04b
     - as tr-04
     - as tr-04
     - as tr-04
     - not read
     - 15.7%
     - not read
   * - tr-05
     - not read
     - 53.7% / 54.7%
     - not read
     - not read
     - not read
     - not read

The floorplan check passes every item on tr-04's routed partition (``make GRADE=1g2 own_floorplan``). Cell area is the movable cells' after the tree's repair, utilization is the floorplan check's (cells, taps and macros over the core, 52.0 to 54.0% for the routed partition) or the legalizer's after the tree, and the hold buffers are those that the repair after the tree inserted. The 4,096 build's figures are those of its flow at the same stage.

Groups of worst paths
---------------------

.. list-table:: Partition, worst path of each group at SS (func, ps)
   :header-rows: 1

   * - Group
     - tr-00
     - tr-04
     - Worst path in tr-04, stages
   * - level-1 and level-2 word correction
     - +63.3
     - +37.3
     - ``raw1_e3[212]`` to ``word1_e4[52]``, 16
   * - compare into the next address
     - +63.3
     - +42.4
     - ``field_e7[1]`` to ``u_level3_bank0.u_sram_low.u_ram/addr_in[2]``, 16
   * - level-3 compare into the label
     - +70.9
     - +42.7
     - ``field_e10[2]`` to ``label_out_label[2]``, 24
   * - configuration writes
     - +72.8
     - +44.1
     - ``write_e1`` to ``level0_copy[160]``, 19
   * - level-3 word correction (bank mux and SEC-DED)
     - +68.0
     - +48.8
     - ``raw3_e9[173]`` to ``word3_e10[123]``, 16
   * - level-0 compare into the child
     - +88.0
     - +51.9
     - ``field_e1[1]`` to ``child0_e2[1]``, 20
   * - scan ports
     - +62.5
     - +67.8
     - ``scan_in[10]`` to ``word2_e7[47]/SI``, 5
   * - other ports
     - +88.6
     - +75.8
     - ``cfg_word[82]`` to ``cfg_word_e1[82]``, 5

Every partition group meets at 0.833 ns in every run. The margin of 25 ps, against 45 ps, gives up about 19 ps on the register paths for 0.3% of the routed partition, which keeps it inside the floorplan check. The scan outputs held 60 ps inside the top's share moved the partition's scan-out paths from +62.5 ps to +120.8 ps inside the partition (tr-01).

.. list-table:: Top, worst path of each group at SS (func, ps)
   :header-rows: 1

   * - Group
     - tr-00
     - tr-04
     - Worst path in tr-04, stages
   * - configuration into the partitions
     - -58.6
     - +10.3
     - ``u_command.write_word[224]`` to ``u_field_0/cfg_word[224]``, 10
   * - rule memory address
     - +1.9
     - +31.0
     - ``u_field_1/label_out_label[7]`` to ``u_rule.u_rule_ram0.u_ram/addr_in[0]``, 8
   * - key input into the key buffer
     - +28.7
     - +45.7
     - ``key_in_valid`` to ``u_key.slot_valid``, 8
   * - scan ports
     - -85.7
     - +50.0
     - ``u_field_3/scan_out[0]`` to ``scan_out[60]``, 3
   * - key input into the command core
     - -30.1
     - +52.5
     - ``key_in_valid`` to ``u_command.state[1]``, 8
   * - payload stages
     - -10.1
     - +86.1
     - ``pay_in_data[214]`` to ``u_payload.stage1[214]``, 2
   * - rule memories' BIST compare
     - -12.6
     - +95.6
     - ``u_rule.u_rule_ram0.u_ram/rd_out[118]`` to ``u_rule.g_ram[0].u_bist.fail``, 11
   * - rule words' correction and candidate compare
     - +43.5
     - +121.2
     - ``u_rule.entry_e14[3][33]`` to ``u_rule.order_e15[5]``, 9
   * - command core's write word
     - -85.1
     - +165.0
     - ``u_command.copy_inject[13]`` to ``u_command.write_word[216]``, 9

In tr-00 the top's repair began 369 to 412 ps short on the scan outputs and the partitions' configuration inputs, judged the target out of reach, took fewer steps and stopped 86 ps short. A second pass from there, tried on tr-00's database, closed all but the scan outputs (-20.7 ps) and two configuration inputs (-3.0 ps). The rest of the top's misses had three causes. The top's own chains 80 to 84 run through the west strip, where 1,180 of its 4,530 flops stand, but their ports sat in the east strip, so chain 83 crossed the die to ``scan_out[83]`` (-3.2 ps in tr-01). The write word's check bits are a 14-stage XOR tree of RVT cells from the copy registers, which sit behind the command core's clock gate and are clocked 62 ps after the write word's registers (28 ps after pessimism removal). Placement moved that group between +7.7 ps (tr-01) and -41.8 ps (tr-02), and SLVT twins of 51 of its cells took tr-02 to +1.4 ps. The partitions' scan outputs leave the top's repair with a 463 ps arc inside the partition and about 165 ps of wire to the south edge, which the partition's tighter budget on those outputs shortened.

.. list-table:: Flat block, worst path of each group at SS (func, ps)
   :header-rows: 1

   * - Group
     - tr-00
     - tr-04
     - Worst path in tr-04, stages
   * - rule memory address
     - -26.3
     - -8.1
     - ``u_field_1/label_out_label[7]`` to ``u_rule.u_rule_ram0.u_ram/addr_in[0]``, 10
   * - configuration into the partitions
     - -29.3
     - +28.8
     - ``u_command.write_word[224]`` to ``u_field_0/cfg_word_e1[224]``, 16
   * - key input into the command core
     - -41.4
     - +41.5
     - ``key_in_valid`` to ``u_command.state[1]``, 8
   * - partition: compare into the next address
     - +57.4
     - +42.8
     - ``u_field_0/field_e7[1]`` to ``u_field_0/u_level3_bank0.u_sram_low.u_ram/addr_in[2]``, 16
   * - partition: level-3 word correction
     - +66.5
     - +51.1
     - ``u_field_0/raw3_e9[173]`` to ``u_field_0/word3_e10[123]``, 16
   * - key input into the key buffer
     - +14.7
     - +68.6
     - ``key_in_valid`` to ``u_key.slot_valid``
   * - payload stages
     - -23.2
     - +97.2
     - ``u_payload.stage1[191]`` to ``u_payload.stage2[191]``, 8
   * - rule words' correction and candidate compare
     - +46.0
     - +124.8
     - ``u_rule.entry_e14[3][33]`` to ``u_rule.order_e15[5]``, 9
   * - command core's write word
     - -78.8
     - +185.3
     - ``u_command.copy_inject[13]`` to ``u_command.write_word[216]``, 9

The key input into the key buffer, which held the 4,096 build's flat setup at +62.0 ps through a hold delay cell on ``key_in_valid`` to ``u_key.buffer[2][116]``, reads +68.6 ps, since the grade repairs the key inputs' hold from the mean arrival with the kit's delay cell. The flat block's one miss is the rule memory address. The labels of ``u_field_1`` leave its east side, cross the die to the east strip in three buffers (about 95 ps at SS in tr-04) and pass four stages of the hash, and the last stage before ``addr_in[0]`` is a hold cell, ``HB4xp67`` (156 ps at SS). Hold repair after the tree put it at the memory's pin, which the BIST engine's short address path reaches through the same pin in the flow's constraints, and it is one of 262 such delay cells on the rule memories' pins (257 on the write data, 2 on the address, 2 on the write enable and 1 on the chip enable). A hold cell on the BIST side of the address mux, or a smaller one where the address path has under 40 ps of setup, would return most of those 156 ps; neither was tried here. The top's own timing reads the same path 39 ps better through the partition's timing model, and on tr-03's databases the flat estimate put the rule memories' clock about 200 ps earlier than the top's own estimate did, so the two reads of paths across the partition's boundary disagree at placement. The flat read of the routed layouts on sign-off's parasitics decides it. A label budget of 30 ps inside the partition (tr-05) gained 0.2 ps in the flat block and took the routed partition to 54.7%.

Rule memories
-------------

Each rule memory sits between a path into its address and a path out of its read data, and no shift of its clock changes the sum of the two. The read data goes straight into the E13 bucket registers in this RTL, and the nearest path out of it is the BIST engine's compare.

.. list-table:: Rule memories at SS in tr-04 (func, ps): into the address, out of the read data, and their sum
   :header-rows: 1

   * - Memory
     - Into the address
     - Out to the BIST compare
     - Sum
     - Out to E13
     - Sum
     - Flat: into, sum with the BIST compare
   * - ``u_rule_ram0``
     - +31.0
     - +95.6
     - +126.6
     - +332.8
     - +363.8
     - -8.1, +96.0
   * - ``u_rule_ram1``
     - +44.1
     - +125.8
     - +169.9
     - +305.3
     - +349.4
     - +17.4, +151.0
   * - ``u_rule_ram2``
     - +86.2
     - +149.2
     - +235.4
     - +378.3
     - +464.5
     - +67.1, +220.8
   * - ``u_rule_ram3``
     - +71.8
     - +149.6
     - +221.3
     - +346.8
     - +418.6
     - +48.1, +224.8

In tr-00 the smallest sum was +22.0 ps (``u_rule_ram3``, +1.9 into the address and +20.0 to the BIST compare) in the top's own timing and +13.7 ps in the flat block. The rule memories are clocked 58 to 63 ps after the top's flops' mean at SS in tr-04 (30 to 37 ps at FF), so a later clock could give the flat block's address paths at most 7 ps within the 0 to 70 ps window.

Fastest period
--------------

Each level's database from tr-04 was timed again at SS in func at shorter periods, as placed, with sign-off's constraints at the new period (``TRIAL_PERIODS``). The partition's port budgets scale with the period and the top's stay in ns.

.. list-table:: Fastest period at placement, tr-04
   :header-rows: 1

   * - Level
     - Slack at 0.833 ns
     - Fastest period with no negative slack
     - Limited by
     - Within 5% of 0.833 ns
   * - ``field_tree_1g2``
     - +37.3 ps
     - 0.796 ns (+0.3 ps; -0.7 ps at 0.795 ns)
     - level-1 word correction, ``raw1_e3`` to ``word1_e4`` (16 stages)
     - yes
   * - ``classifier_1g2``
     - +10.3 ps
     - 0.823 ns (+0.3 ps; -0.7 ps at 0.822 ns)
     - the partitions' configuration inputs, ``u_command.write_word`` to ``u_field_0/cfg_word`` (10 stages)
     - yes

Both levels meet 0.833 ns at placement with every fix in, so the grade keeps 0.833 ns. The flat block reads 8.1 ps short at placement on the rule memory address. No group needed an RTL change. Should that path still miss on the routed layouts after placement and the memories' remaining 7 ps of clock window, the change would register the hash at E12 and address the rule memories from E13, which costs one cycle of latency (18 with no write pending, at most 21 behind writes, within the limit of 21).

Routed continuation, tr-06
--------------------------

To see what routing does to these figures, tr-04's routed partition was given its views (``make GRADE=1g2 field_tree_views``), the top was laid out on them to its final database (``classifier_final``), and sign-off's slack check alone was run on both levels (``signoff run signoff/LEVEL.toml --only slack``). The project's flat timing and clock check then read sign-off's parasitics of both levels, and the hold buffers were counted by class (``scripts/hold_classes.py``). No other check was run, and nothing of it is signed off.

.. list-table:: tr-06 on sign-off's extraction at 0.833 ns, every mode and corner
   :header-rows: 1

   * - Figure
     - ``field_tree_1g2``
     - ``classifier_1g2``
     - Flat block
   * - setup, worst (ps)
     - +29.1
     - +5.0
     - +11.3 (func), +20.8 (bist)
   * - hold, worst (ps)
     - +17.4
     - +15.5
     - +7.6
   * - worst setup path
     - ``scan_in[19]`` to ``u_bist_level2.done/SI``
     - ``pay_in_data[200]`` to ``u_payload.stage1[200]``
     - ``u_field_1/label_out_label[5]`` to ``u_rule.u_rule_ram0.u_ram/addr_in``
   * - flops' spread on ``clk``, SS / FF (ps)
     - 18.2 / 19.2 (30 budget)
     - 23.5 / 24.7 the top's own; 37.7 / 35.3 the block's (27 budget)
     -
   * - memories after their level's flops' mean, SS / FF (ps)
     - 1.7 to 7.6 / 7.9 to 10.0
     - 44.4 to 60.0 / 21.7 to 26.3
     -
   * - hold buffers
     - not counted
     - 5,383 (6,809 limit): key and payload inputs 1,509, payload stages 654, scan 1,327, partition outputs 106, other register paths 1,486 (1,255 of them into memories), other inputs 81, 220 shared
     -
   * - SLVT share, routed
     - 9.2%
     - 17.6%
     -
   * - power in the peak window at TT (mW)
     - 26.29 (``u_field_0``)
     - 48.86 without the partitions
     - about 154.0 with four partitions at 26.29 mW

Both levels and the flat block meet 0.833 ns on sign-off's extraction in their first routed layout. Sign-off's power check alone was then run on both levels (``--only power``) with the bench at 0.833 ns, whose peak window ran from 481,645 to 484,977 ns. The partition's 26.29 mW is 1.15 times release 1.4's 22.94 mW. The top's run found no partition report in its folder and counted the partitions by their Liberty only, so the block's figure is the top's 48.86 mW plus four times the partition's, added here and not by sign-off, against the plan's estimate of about 153 mW. The block's flops spread over 37.7 ps at SS and 35.3 ps at FF against 27 ps, because each partition's flops arrive 10 to 20 ps ahead of the top's (385.2 to 413.7 ps against 399.4 to 422.9 ps at SS), so the block's spread (R33) is the first item of the grade's closure. The top's clock step feeds a partition's clock pin through a delay buffer only where the flow's estimate puts its flops over 25 ps ahead of the top's, and the grade's four were 19.5 to 24.2 ps ahead, so none was delayed. The flat block's hold of +7.6 ps is under the 4,096 build's +17.0 ps.

Layout
------

.. image:: ../doc/images/tr-06-classifier-routed.png

The grade's routed top of tr-06, drawn up to M7 by ``flow/classifier/picture.py``: the four partitions in the 2 x 2 grid with their 10 um channels between the west strip and the east strip, which holds the four rule memories.

The 1.06 GHz builds
-------------------

The grade's changes to shared files (the constraints' core period, the views' and synthesis' constraints folders, the top's pins and the repair after its tree) stand behind settings that only the grade sets. The same fresh clone of 1ddcc0e built the 4,096 build with ``make field_tree classifier_final classifier_views``, and every database came out byte-equal to release 1.4's (rel-1.4).

.. list-table:: 4,096 build from a fresh clone of 1ddcc0e against release 1.4, SHA-256 (first 16 digits)
   :header-rows: 1

   * - File
     - Both
   * - ``field_tree`` netlist, placed, after the tree, routed and final databases
     - 8ca6e40826536ec8, ddb0beee33af7c96, d9b76434a02c56a5, 60c2593db7afa9eb, 64fc38b6227de48d
   * - ``field_tree`` DEF and slow view
     - 84fdbbd0826ba67f, 9897790c3d6069d9
   * - ``classifier`` netlist, placed, after the tree, routed databases
     - 1f5fc997c7f8c997, 12df871c83764e3c, 281362569b6cbb0f, 32f3b7ac0d83931f
   * - ``classifier`` routed after its ECO, final database, DEF, abstract
     - 492446c1ff1d149e, a0fd470aa9bd11a1, e1010e8395ddc9ac, 0398b3d554fbfc08

The same clone built the derivative with ``make LEAF=2048 field_tree classifier_final classifier_views``, and its netlists, placed, tree, routed and final databases and DEFs of both levels came out byte-equal to release 1.4's as well (``field_tree_2k`` DEF 2fe08f62d55f7fe8, ``classifier_2k`` DEF e8570fdc42b54340).

Not checked
-----------

* The own clock check refused the trial's estimated parasitics, which leave out 755 of the partition's nets and 968 of the top's, so the spread of flops was read on tr-06 alone.
* Only sign-off's slack and power checks ran on tr-06. Its IR drop, electrical, clock and every other check were not run, and the block's power was added by hand.
* The flat block's estimate of the top's clock disagrees with the top's own estimate by about 200 ps, so its figures across the partitions' boundary are estimates only.
* 1,024 of the 21,608 rows of each flat table came without their points, so their stages are not known. They are grouped by their start and end, and none of them is among the worst of its group.
* The top's SLVT share after the tree is 26.7% in tr-04, against the limit of 28%. The repair's finishing phase took it there from 15.7% (tr-04b) for 12 ps of setup, so the grade's closure has to watch it, and leakage with it.
* tr-03's SLVT share and area were not read, since its databases were not kept.
