Plan
====

The classifier looks up one 128-bit key per core clock cycle in an access control list of address, port and protocol ranges, and returns the action of the highest-priority matching rule. At 1.06 GHz it makes 1.06 G lookups/s, which covers the 595 Mpps of minimum-size frames at 400 Gb/s. The NIC uses four classifiers, one for each direction of each of its two 400 Gb/s ports.

Ranges are searched as ranges and are never expanded to prefixes. Each of the four range fields goes through an interval tree that returns a 12-bit elementary-interval label. The four labels and the protocol then pick four candidate entries in a hashed rule table. What is seen at the ports and registers is specified in Interface and is not repeated here.

Levels
------

The block is built for ASAP7 as two hardened levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``field_tree``
     - ``u_field_0`` (source address), ``u_field_1`` (destination address), ``u_field_2`` (source port), ``u_field_3`` (destination port)
     - the interval tree of one field, its five macros and their BIST engines
   * - top
     - ``classifier``
     - one
     - key input and slip buffer, rule table with its four macros and BIST engines, action output, register ring, command path, payload stages

The partition is hardened once and placed four times, so it takes no parameter from the top. The number of leaf intervals is the package constant ``LEAF_INTERVALS``. This build sets it to 4,096, which gives level 3 two banks, five macros a partition and 24 macros in the block. The requirements also accept 2,048, where level 3 keeps one bank and each partition loses two ``fakeram_256x128`` at the same throughput. That build is a second product, described in Derivative at 2,048 leaf intervals.

Tree
----

Each field is searched in an 8-way tree of four levels over up to 4,095 sorted boundaries. At every level the key field is compared with the seven boundaries of one node, and the number of used boundaries at or below it is the child index. The four child indices in a row form the label, which is the rank of the elementary interval that holds the field. The search rule, the node word and its ECC are given in Interface, sections Tree search and Node word and ECC.

.. list-table:: Tree storage
   :header-rows: 1

   * - Level
     - Nodes
     - Storage
     - Read
   * - 0
     - 1
     - one 233-bit word in flops, and a registered corrected copy of its boundaries
     - every lookup
   * - 1
     - 8
     - eight 233-bit words in flops, one clock gate a word
     - 8:1 select by child 0
   * - 2
     - 64
     - one ``fakeram7_64x256``
     - row from children 0 and 1
   * - 3
     - 512
     - four ``fakeram_256x128`` in two banks, each bank two macros wide
     - bank from node index bit 8, row from bits 7:0

The corrected copy of level 0 is loaded from the write data at the same edge as the stored word, and in every other cycle it is refreshed from the corrected stored word. A key right behind a level-0 write therefore compares against the new root, and the level-0 compare needs no correction in its own cycle.

The level-3 bank is bit 2 of child 0, which is known six stages before the level-3 address. Only the three low row bits wait for the level-2 compare.

Rule table
----------

The rule table holds 2,048 entries in four ``fakeram7_256x256``, 256 buckets of two entries a macro. Way 0 is macros 0 and 1 and way 1 is macros 2 and 3. Each way has its own fixed 9-bit hash of the labels and the protocol, and the hash's top bit selects the macro of the way. A lookup reads one macro of each way and compares four candidates. The entry format, the hashes and the winner rule are in Interface, section Rule table. The hashes are fixed in the specification so that software can place entries.

Pipeline
--------

Each stage below is one register edge on ``clk``.

=====  ===============================================  ====================================
Stage  Register                                         Placed in
=====  ===============================================  ====================================
E0     key input, or the head of the slip buffer        top, west strip
E1     field input                                      partition, west edge
E2     level-0 child, compared with the corrected copy  partition
E3     level-1 raw word, selected                       partition
E4     level-1 word, corrected                          partition
E5     level-2 address                                  partition, at the level-2 macro
E6     level-2 raw word (macro output)                  partition, at the level-2 macro pins
E7     level-2 word, corrected                          partition
E8     level-3 address                                  partition, at the level-3 macros
E9     level-3 raw word, bank selected                  partition, between the banks
E10    level-3 word, corrected                          partition
E11    label output                                     partition, east edge
E12    rule addresses, hashed from the four labels      top, east strip, at the rule macros
E13    raw candidates, 4 x 113 bits (macro output)      top, at the rule macro pins
E14    candidates, corrected                            top, east strip
E15    match vector and priorities                      top, east strip
E16    action output, winner selected                   top, east edge
=====  ===============================================  ====================================

Levels 1 to 3 take three cycles each: the read (a select at level 1), the correction and the compare. They cannot share a cycle, because correcting a 233-bit word alone takes about 480 ps at SS, and the macro's clock-to-output is 218 ps and its setup 50 ps before the 10% derate applied to its typical-only view. Each compare runs from a registered corrected word to the next level's address register in one cycle. Level 0 needs only the compare, since its corrected copy is already registered.

The tag, the protocol and the write marker follow the key through a fixed delay line alongside the partitions. The protocol enters the hash at E12 and the match at E15. The payload bus has one register in the west strip and one in the east strip and no other logic.

Writes and BIST
---------------

The ring node, the registers and the staging data sit in the ring domain in the west strip. A command crosses to the core domain by a four-phase request and acknowledge, each through a two-flop synchronizer. The staging registers and the command are held stable while busy, and the core copies them when it sees the synchronized request. The snapshot returns the same way and is taken when the ring side sees the acknowledge. No other signal crosses between the clocks.

The core codes the word, applies ``INJECT`` and sends the write down the pipeline as a marker in the key slot at E0. Each memory is written when the marker reaches the stage that reads it, so lookups ahead of the marker see the old word and lookups behind it the new one. The codeword, level and node reach the partitions on their ``cfg_*`` ports and stay stable until the acknowledge. The default action is a core register at E16, written by the same marker, so no ring reset can change it. A key that meets a marker at E0 waits in the slip buffer of three entries, which drains in cycles without a key. The behaviour is given in Interface, sections Commands, Writes and Resets.

Each macro has its own March C- engine on ``clk``, five in each partition and four in the top. ``BIST_START`` reaches the partitions as a one-cycle pulse on ``bist_start``, and the done and fail bits return to the core for the snapshot. While the engines run, a BIST select steers them onto the macro ports. The tables-invalid flag sits in the core. It is set by ``BIST_START`` and by every core reset, and only ``CLEAR_INVALID`` clears it.

Clocks
------

=====  ========================  =========================================  ==========
Clock  Port                      Period                                     Modes
=====  ========================  =========================================  ==========
core   ``clk``                   0.943 ns (1.06 GHz)                        func, bist
ring   ``ring_clk``              5.0 ns (200 MHz), asynchronous to ``clk``  func, bist
shift  ``clk`` and ``ring_clk``  10.0 ns (100 MHz)                          shift
=====  ========================  =========================================  ==========

Uncertainty is 28 ps for setup and 8 ps for hold on each clock. Timing is checked at the kit's SS (0.63 V, 100 C), TT and FF corners with 5% OCV and extracted parasitics. Setup must close at SS, and hold at FF as well.

.. table:: Modes

   =====  ===========================================  ======================================
   Mode   Use                                          Held by case analysis
   =====  ===========================================  ======================================
   func   lookups, writes and the ring                 ``scan_en`` at 0
   shift  scan shift on both clock ports               none, ``scan_en`` is timed as an input
   bist   memory BIST at speed, engine to macro paths  ``scan_en`` at 0, the BIST select at 1
   =====  ===========================================  ======================================

The two functional clocks are asynchronous. The only paths between them are the request, the acknowledge and the data they qualify, and the clock-domain crossing check covers them.

Clock gating
~~~~~~~~~~~~

Clock gates are instantiated only through the ``clock_gate`` wrapper, an integrated gate whose test enable is ``scan_en``, so all gates are open during shift. Registers that load only on a command are gated: the level-0 word, each of the eight level-1 words (1,864 flops), the core's command copy and coded word, and the ring's staging data. Registers that load every cycle (pipeline, payload) are not gated.

Clock tree
~~~~~~~~~~

The partition builds its own tree. The top's tree drives the top's flops and the four partition clock pins, and it reads each partition's insertion delay from the partition's timing model. Registers on the two sides of a partition port must see the clock within the skew that sign-off checks at port registers.

The memories' clock pins are taken off the clock net before the tree is built and are fed afterwards through a buffer of their own, so the tree builder does not give them a macro tree that runs ahead of the flops. In the partition that buffer is a BUFx12f driven by the leaf-feeding net whose driver stands nearest the memory's clock pin, so a memory is clocked a little after the flops (5.7 to 7.4 ps after their mean at SS, ft-10). The memories are the partition's latest clock pins, so the late clock-tree path of its timing view follows them. At the top the buffer is inserted on the nearest leaf net itself, so a rule memory is clocked one buffer after the flops, 46 to 61 ps after their mean at SS. In rel-1.0 the top's worst setup path, from a partition's label output to a rule memory's address (+33.8 ps at SS), was timed with that delay, and it would lose much of it if the rule memories were fed as the partition's memories are.

The top's tree builder times each partition instance by the clock-tree path of its Liberty view and balances the top's flops against the pin's arrival plus that path. That path is the partition's latest clock pin with the late derate, so the partitions' flops as a whole tend to come out ahead of the top's. The top's clock hook therefore feeds a partition clock pin through one delay buffer after the tree is built, where the partition's flops, at the pin's late arrival plus the partition's mean clock-tree path, are more than 10 ps ahead of the top flops' mean late arrival. It tries six drives and thresholds of buffer and keeps the one that leaves the smallest gap. The mean path lies midway between the latest flop and the earliest one brought to the late derate. The hook reads placement estimates, which put the 4,096 top's flops about 30 ps later than sign-off on its long trunk, so a smaller gap is left alone. The routed top's ECO then gives each partition clock pin's own leaf buffer its SLVT twin, which clocks the partitions about 5 ps earlier at SS and 1.5 ps at FF (Clock and power recovery).

The figures below come from the project's clock-tree check (``clock_tree``), which reads the routed layout of each level with sign-off's extracted parasitics of the corner, one corner a session. The insertion delay of a clock pin is the mean of its early and late arrival of the rising edge with the 5% derates, as sign-off takes it, and the skew of a group is its largest less its smallest insertion delay. At the top, the arrival at a partition's flops is the top's insertion delay at the partition's clock pin plus the partition's own insertion delay at the same corner. The flops' skew agrees with sign-off's own clock skew figure of each level (14.0 ps in ft-09 and 30.0 ps in top-so4, at SS, release 1.2).

The budgets are these:

* The flops on one clock at one level lie within 30 ps of each other at SS and at FF. The tree builder aims at 20 ps (``-max_skew``), and the other 10 ps is left for routing and extraction. A group within 30 ps of itself keeps every flop well inside the 47 ps (5% of the period) that sign-off allows a register on a port path from the mean arrival, whichever flop faces the port.
* Every flop on ``clk`` in the block, the top's and the partitions' together, lies within 30 ps of the others at SS and at FF, in both builds. Release 1.1 and 1.2 allowed the 4,096 block 35 ps, since their partitions' flops came out about 7 ps ahead of the top's mean, and that block read 30.4 ps. Release 1.0 met 30 ps with 26.4 ps.
* A memory's clock pin lies between the mean of its level's flops and 70 ps after it. A memory clocked ahead of the flops would need hold buffers on every input against the memories' 50 ps of hold. A later clock shortens the paths out of the memory, which had 80 ps of setup slack at SS at the top and about 500 ps in the partition (rel-1.0). The 70 ps bound is about one buffer driving a memory's clock pin at SS, the 54 to 64 ps that the rule memories follow their flops by, and a little more.
* The clock gates and the skew of timed paths have no budget. Their figures are explained below.

.. list-table:: Clock arrival (ps)
   :header-rows: 1

   * - Figure
     - Budget
     - SS
     - FF
     - Run
   * - partition flops, insertion delay
     -
     - 205.6 to 219.1
     - 119.2 to 131.2
     - ft-10, top-so5
   * - partition flops, skew
     - at most 30
     - 13.6
     - 12.0
     - ft-10, top-so5
   * - partition memories, insertion delay
     -
     - 215.7 to 217.4
     - 128.4 to 132.0
     - ft-10, top-so5
   * - partition memories, after the mean of the flops
     - 0 to 70
     - 5.7 to 7.4
     - 4.1 to 7.7
     - ft-10, top-so5
   * - partition clock gates, insertion delay
     -
     - 89.1 to 92.7
     - 54.4 to 56.1
     - ft-10, top-so5
   * - partition setup skew of timed paths
     -
     - 172.3 (flop to clock gate)
     - 112.0 (flop to clock gate)
     - ft-10, top-so5
   * - partition hold skew of timed paths
     -
     - 111.5 (flop to clock gate)
     - 62.0 (flop to clock gate)
     - ft-10, top-so5
   * - top flops on ``clk``, insertion delay
     -
     - 374.8 to 400.3
     - 229.4 to 259.3
     - ft-10, top-so5
   * - top flops on ``clk``, skew
     - at most 30
     - 25.5
     - 29.9
     - ft-10, top-so5
   * - top flops on ``ring_clk``, insertion delay
     -
     - 324.0 to 349.8
     - 199.4 to 228.4
     - ft-10, top-so5
   * - top flops on ``ring_clk``, skew
     - at most 30
     - 25.7
     - 29.0
     - ft-10, top-so5
   * - rule memories, insertion delay
     -
     - 430.4 to 444.6
     - 266.4 to 273.4
     - ft-10, top-so5
   * - rule memories, after the mean of the top's flops
     - 0 to 70
     - 46.3 to 60.5
     - 26.9 to 33.9
     - ft-10, top-so5
   * - top clock gates on ``clk``, insertion delay
     -
     - 230.3 to 272.5
     - 148.6 to 173.6
     - ft-10, top-so5
   * - top clock gates on ``ring_clk``, insertion delay
     -
     - 242.5 to 246.0
     - 157.2 to 160.4
     - ft-10, top-so5
   * - partition clock pins ``u_field_0`` to ``u_field_3``
     -
     - 173.9 to 182.2
     - 110.6 to 113.2
     - ft-10, top-so5
   * - partition flops at the top (pin and own insertion delay)
     -
     - 379.5 to 401.3
     - 229.8 to 244.4
     - ft-10, top-so5
   * - every flop of the block on ``clk``, skew
     - at most 30
     - 26.5
     - 29.9
     - ft-10, top-so5
   * - top setup skew of timed paths on ``clk``
     -
     - 274.5 (flop to partition pin)
     - 186.3 (flop to partition pin)
     - ft-10, top-so5
   * - the same with the partition's internal latency
     -
     - 204.4 (flop to clock gate)
     - 138.2 (flop to clock gate)
     - ft-10, top-so5
   * - top hold skew of timed paths on ``clk``
     -
     - -305.3 (partition pin to memory)
     - -189.8 (partition pin to memory)
     - ft-10, top-so5
   * - the same with the partition's internal latency
     -
     - 142.9 (flop to clock gate)
     - 86.6 (flop to clock gate)
     - ft-10, top-so5
   * - top setup skew of timed paths on ``ring_clk``
     -
     - 144.3 (flop to clock gate)
     - 100.3 (flop to clock gate)
     - ft-10, top-so5
   * - top hold skew of timed paths on ``ring_clk``
     -
     - 62.0 (flop to clock gate)
     - -49.2 (flop to flop)
     - ft-10, top-so5

The check prints the table for a new run with ``make clock_tree CLOCK_RUN=NAME``, in ``build/own/clock/table.rst``, and fails when a figure is over its budget or cannot be read.

The skew of timed paths is what the timer reports for the pair of clock pins, joined by a timed path, whose late launch and early capture differ most, with the setup or hold uncertainty and without the part of the tree that the two share. Its worst pairs are not two flops, which is why it is much larger than the flops' skew. In the partition it is a flop (``cfg_level_e1``) and the clock gate of a level-1 word, a check of the gate's enable. A clock gate sits about 120 ps ahead of its flops at SS, by its own delay and the subtree behind it, so that the 233 flops of the word are clocked with the others. That enable path had 349 ps of setup slack at SS in rel-1.0. At the top, as timed, the capturing pin is a partition's clock pin. The partition's timing model counts its internal clock path into the setup and hold arcs at its pins, so that pin is early by the partition's own insertion delay, as intended. Counted with the internal latency that the model gives, the worst setup pair is again a flop and a clock gate (the command core's copy), and the worst hold pair is a partition's flops and a rule memory, which the memory's own buffer clocks later. On ``ring_clk`` the worst pairs are a flop and the clock gate of a ring data word.

An earlier version of the check read 205 to 280 ps at SS in the partition (a spread of 74 ps) and a setup skew of 180 ps. It estimated placement parasitics on the routed layout, which put the late end 13 to 20 ps later than the extracted parasitics do. It took its spread over every clock pin, from the early arrival at a flop of a level-1 word to the late arrival of the falling edge at a level-3 memory, so the spread held the derates and the memories' later clock besides the flops' skew. Its setup skew was the flop and clock gate pair above. The tree was not at fault.

The derivative is checked in the same way, with the derivative partition's own figures at the top's partition pins. On the smaller die its partition's tree has 6 levels against 7, and its flops are clocked about 25 ps earlier at SS than the 4,096 partition's. Its block's flops on ``clk`` are held to 30 ps as well.

.. list-table:: Clock arrival of the derivative (ps)
   :header-rows: 1

   * - Figure
     - Budget
     - SS
     - FF
     - Run
   * - partition flops, insertion delay
     -
     - 180.2 to 194.1
     - 104.7 to 119.2
     - ft2k-02, top2k-03
   * - partition flops, skew
     - at most 30
     - 13.9
     - 14.5
     - ft2k-02, top2k-03
   * - partition memories, insertion delay
     -
     - 205.1 to 208.2
     - 117.5 to 124.0
     - ft2k-02, top2k-03
   * - partition memories, after the mean of the flops
     - 0 to 70
     - 18.0 to 21.2
     - 6.8 to 13.3
     - ft2k-02, top2k-03
   * - partition clock gates, insertion delay
     -
     - 61.3 to 86.4
     - 36.8 to 51.5
     - ft2k-02, top2k-03
   * - partition setup skew of timed paths
     -
     - 173.4 (flop to clock gate)
     - 116.4 (flop to clock gate)
     - ft2k-02, top2k-03
   * - partition hold skew of timed paths
     -
     - 110.1 (flop to clock gate)
     - 64.3 (flop to clock gate)
     - ft2k-02, top2k-03
   * - top flops on ``clk``, insertion delay
     -
     - 340.2 to 364.5
     - 215.5 to 234.4
     - ft2k-02, top2k-03
   * - top flops on ``clk``, skew
     - at most 30
     - 24.3
     - 18.9
     - ft2k-02, top2k-03
   * - top flops on ``ring_clk``, insertion delay
     -
     - 323.7 to 335.1
     - 204.5 to 211.5
     - ft2k-02, top2k-03
   * - top flops on ``ring_clk``, skew
     - at most 30
     - 11.5
     - 7.0
     - ft2k-02, top2k-03
   * - rule memories, insertion delay
     -
     - 417.6 to 420.6
     - 257.1 to 258.2
     - ft2k-02, top2k-03
   * - rule memories, after the mean of the top's flops
     - 0 to 70
     - 63.6 to 66.6
     - 33.2 to 34.3
     - ft2k-02, top2k-03
   * - top clock gates on ``clk``, insertion delay
     -
     - 229.1 to 247.5
     - 149.5 to 159.8
     - ft2k-02, top2k-03
   * - top clock gates on ``ring_clk``, insertion delay
     -
     - 233.1 to 241.8
     - 154.9 to 161.7
     - ft2k-02, top2k-03
   * - partition clock pins ``u_field_0`` to ``u_field_3``
     -
     - 163.7 to 164.8
     - 106.5 to 107.3
     - ft2k-02, top2k-03
   * - partition flops at the top (pin and own insertion delay)
     -
     - 343.9 to 358.9
     - 211.2 to 226.5
     - ft2k-02, top2k-03
   * - every flop of the block on ``clk``, skew
     - at most 30
     - 24.3
     - 23.2
     - ft2k-02, top2k-03
   * - top setup skew of timed paths on ``clk``
     -
     - 254.6 (flop to partition pin)
     - 163.1 (flop to partition pin)
     - ft2k-02, top2k-03
   * - the same with the partition's internal latency
     -
     - 172.9 (flop to clock gate)
     - 117.7 (flop to clock gate)
     - ft2k-02, top2k-03
   * - top hold skew of timed paths on ``clk``
     -
     - -294.9 (partition pin to memory)
     - -177.6 (partition pin to memory)
     - ft2k-02, top2k-03
   * - the same with the partition's internal latency
     -
     - -127.0 (partition pin to memory)
     - -79.1 (partition pin to memory)
     - ft2k-02, top2k-03
   * - top setup skew of timed paths on ``ring_clk``
     -
     - 150.8 (flop to clock gate)
     - 99.3 (flop to clock gate)
     - ft2k-02, top2k-03
   * - top hold skew of timed paths on ``ring_clk``
     -
     - 69.9 (flop to clock gate)
     - 33.4 (flop to clock gate)
     - ft2k-02, top2k-03

Clock and power recovery
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 put spare cells into both levels, placed after global placement and legalized ahead of the tree. The partition's tree then came out two levels deeper (9 against 7), and the late clock-tree path of its timing view grew by about 34 ps at the pin's slew (233.5 to 267.0 ps at 20 ps). The top's tree builder balances each partition pin by that path and padded the top's register tree to match, and on top-so4's placement the registers alone needed 14 levels against 12. The 4,096 top grew from 14 to 17 levels, its flops sat 440 to 470 ps after the clock port at SS, hold repair took 8,044 buffers, setup at the top fell from +33.8 to +27.2 ps, the block's flops spread over 30.4 ps and the block drew 109.6 mW against release 1.0's 108.07 mW, both means over the whole workload run. Release 1.3 recovers these at their causes in both builds. The figures before are those of release 1.2's layouts (rec-00), measured by the same scripts as the figures after (``make recovery_figures``). Its power and drop figures are means over the whole workload run, as every power figure up to release 1.3 was. Section Power gives them again at the peak.

The partition's tree. The partition's latest registers sit behind its nine clock gates, which stand near the clock port on the west edge and fan out over the whole die, so the way from the port to the gates sets the tree's depth, and the builder pads every other branch to it. Whether the builder put a root buffer at the port, one stage more for the whole tree, changed with small shifts of the placement: the spare cells alone took the tree from 7 to 9 levels, and taking them out of the same placement gave 8. The spare cells are now placed once the tree is built, with every other cell held, and a BUFx16f stands at the clock port before the tree is built, which makes the root stage the same in every layout (7 levels on release 1.0's placement and on this one, 6 or 7 on the derivative's, where the same settings without it gave 6 to 9). The trunk to the gates may use BUFx16f at up to 100 um. The memories are the partition's latest clock pins, and the view's late path follows them, so each memory's clock buffer is a BUFx12f on the tapped net whose driver stands nearest its pin. Spare flops, whose clocks are tied, are never tree sinks. The view's clock-tree path now lies under release 1.0's at every entry, early and late, rise and fall, at SS and at FF (``make tree_path``, which fails on any entry over):

.. list-table:: Clock-tree path of the partition's timing view, release 1.0 / release 1.2 / ft-10 (ps)
   :header-rows: 1

   * - Corner, path
     - 0 ps
     - 5 ps
     - 10 ps
     - 20 ps
     - 40 ps
     - 80 ps
     - 160 ps
     - at the pin's limit
   * - SS, early rise
     - 186.5 / 215.4 / 181.0
     - 187.9 / 216.8 / 182.4
     - 189.5 / 218.2 / 183.9
     - 192.2 / 221.3 / 186.7
     - 196.8 / 226.4 / 191.3
     - 203.2 / 233.1 / 197.7
     - 211.8 / 241.8 / 206.4
     - 222.2 / 252.0 / 216.8
   * - SS, early fall
     - 190.6 / 219.6 / 187.5
     - 192.1 / 221.0 / 189.0
     - 193.7 / 222.4 / 190.6
     - 196.7 / 225.6 / 193.6
     - 202.3 / 231.6 / 199.2
     - 210.8 / 240.3 / 207.6
     - 222.9 / 252.5 / 219.7
     - 239.9 / 269.3 / 236.7
   * - SS, late rise
     - 227.8 / 261.1 / 210.0
     - 229.2 / 262.6 / 211.4
     - 230.7 / 264.0 / 213.0
     - 233.5 / 267.0 / 215.7
     - 238.1 / 272.1 / 220.2
     - 244.5 / 278.8 / 226.6
     - 253.3 / 287.5 / 235.2
     - 264.2 / 297.8 / 245.6
   * - SS, late fall
     - 237.6 / 271.2 / 219.5
     - 239.1 / 272.6 / 221.0
     - 240.7 / 274.0 / 222.6
     - 243.7 / 277.2 / 225.7
     - 249.2 / 283.1 / 231.1
     - 257.8 / 291.9 / 239.5
     - 270.1 / 304.1 / 251.5
     - 287.5 / 320.9 / 268.5
   * - FF, early rise
     - 110.9 / 126.6 / 108.4
     - 112.1 / 127.8 / 109.6
     - 113.1 / 129.1 / 110.6
     - 114.7 / 131.1 / 112.2
     - 117.1 / 133.8 / 114.6
     - 120.5 / 137.3 / 117.9
     - 124.3 / 141.3 / 121.7
     - 127.8 / 144.8 / 125.3
   * - FF, early fall
     - 112.0 / 127.8 / 109.6
     - 113.3 / 129.2 / 111.0
     - 114.7 / 130.6 / 112.3
     - 117.0 / 133.3 / 114.6
     - 120.8 / 137.4 / 118.3
     - 126.8 / 143.5 / 124.2
     - 136.0 / 152.9 / 133.4
     - 149.8 / 166.6 / 147.3
   * - FF, late rise
     - 133.2 / 151.7 / 126.0
     - 134.4 / 152.9 / 127.2
     - 135.4 / 154.2 / 128.2
     - 137.0 / 156.2 / 129.7
     - 139.4 / 158.9 / 132.1
     - 142.8 / 162.4 / 135.3
     - 146.7 / 166.4 / 139.1
     - 150.4 / 170.0 / 142.7
   * - FF, late fall
     - 135.9 / 154.4 / 130.1
     - 137.3 / 155.8 / 131.5
     - 138.6 / 157.2 / 132.8
     - 140.9 / 159.9 / 135.1
     - 144.7 / 164.0 / 138.8
     - 150.7 / 170.1 / 144.6
     - 160.1 / 179.5 / 153.8
     - 174.1 / 193.3 / 167.8

The top's tree. The top's latest registers sit behind the east strip's clock gates, 340 um of die from the clock port, and the builder pads the rest to them. In BUFx12f at no more than 80 um the trunk took ten to twelve stages and wandered along the channel between the partitions, and the registers alone needed 12 to 16 levels from one placement to the next (rec-01). The trunk is now built of BUFx16f at up to 150 um and takes three stages. On the placement of top-so5 the registers alone need 8 levels (343 to 358 ps by the builder's estimate at SS), and the whole tree, partitions on it, 12 (release 1.0 14, release 1.2 17). Each partition's delay buffer is set by the mean of its flops, as the derivative's was, and only where the hook's estimate puts them more than 10 ps ahead; none was needed in the 4,096 top. The routed top's ECO gives each partition clock pin's own leaf buffer its SLVT twin, since by sign-off's parasitics the partitions' flops landed 6 to 16 ps after the top's at SS and took the block to 31.7 ps. These four cells are the only threshold changes of the recovery, and they are made for the clock's arrival, not for leakage. The derivative's partitions land 2 to 3 ps ahead of the mean of its top's flops at SS without them, and its ECO leaves those drivers as built (``ECO_PARTITION_CLOCK_KEEP``).

Release 1.4 holds the 4,096 block's flops on ``clk`` within 27 ps at SS and FF on sign-off's extraction, 3 ps inside the levels' budget, because the flow's own extraction reads the spread up to 7 ps apart from sign-off's (22.3 against 29.9 ps at FF on top-so5). On top-so5 one flop made the FF end: ``u_delay.data[8][20]`` sat at 259.3 ps, the next flop at 253.2 ps (``make clock_extremes``). Its leaf buffer, with that flop alone, hung 101 um from its driver, which stood 70 um from its own, and the two wires took 14 ps each at FF. The routed top's ECO now takes such a leaf (one or two flops, over 80 um from its driver) onto the nearest driver of its branch's leaves, if that one is at most 70% as far, and gives that driver's other leaves whose flops then arrive after the clock's latest flop before the change their SLVT twins, since the added wire made them 4 ps later at FF. One leaf was taken over and four leaf buffers swapped in the 4,096 top. Its three such leaves on ``ring_clk``, and the derivative top's two, have no nearer driver and are kept. The block's flops lie within 26.5 ps at SS and 26.3 ps at FF (top-so6), and the spare-flop change of top-eco2, repeated on this layout and judged on its own sign-off extraction, leaves them there (top-eco3). The ways tried and not kept are in the run record of top-so6.

.. list-table:: The 4,096 block's flops on ``clk`` by sign-off's parasitics (ps)
   :header-rows: 1

   * - Layout
     - SS
     - FF
     - setup / hold
   * - top-so5 (release 1.3)
     - 374.8 to 401.3, 26.5
     - 229.4 to 259.3, 29.9
     - +59.9 / +16.9
   * - top-so6
     - 374.8 to 401.3, 26.5
     - 229.4 to 255.6, 26.3
     - +60.6 / +16.9
   * - top-eco3 (a spare flop in use, on a copy)
     - 374.8 to 401.3, 26.5
     - 229.4 to 255.6, 26.3
     - +59.9 / +16.9

Hold repair. The repair before routing works on estimates, and sign-off read its worst hold, scan hops between two leaves, at the repair's own margin. The top repairs hold to 13 ps after the tree and at global route, and the routed layout's ECO takes the endpoints still under 15 ps on the extracted wires (12 ps over a 7 ps repair in the derivative, whose count hardly moved between a first margin of 7 and of 10 ps). The key and payload inputs, the largest class, came down with the shallower tree and with no partition delay buffer: the payload inputs took 2,649 buffers against 3,833. Before the routed ECO the payload stages' class fell from 819 to none and the scan shift class from 414 to 282; the ECO's 1,005 buffers, on the endpoints that flat timing and sign-off read closest, went back mostly to scan hops (661) and to the payload stage-2 column (311). The other register paths, almost all of them into the rule memories, which are clocked one buffer after the flops for the setup of the partition-to-memory paths, fell from 2,066 to 1,579. Two attempts were not kept. Taking the -20 ps of the flow's constraints off the key and payload inputs left their repair to global route, whose estimates read those inputs 40 to 60 ps short, and the top took 7,946 buffers before routing. Leaving hold to global route alone took 8,227. The flow's constraints are unchanged.

Power. The block's power at the peak workload is that of sign-off's power check, with the bench's workload activity, split by ``scripts/power_breakdown.py``. The memories' 69.6 mW are fixed by the per-instance figures, so the recovery comes from the top's clock network, hold buffers and repair buffers. No cell's threshold is changed for leakage: the block's leakage at TT is under 0.2 mW, and a slower threshold would spend setup that a metal-only fix cannot buy back.

.. list-table:: Targets of the recovery, 4,096 build
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Release 1.2
     - Release 1.3
   * - partition tree levels
     - at most 7
     - 7
     - 9
     - 7 (ft-10)
   * - partition view's clock-tree path
     - no entry over release 1.0's
     -
     - 28.8 to 34.3 ps over at SS, 15.7 to 19.7 ps over at FF
     - 3.1 to 18.9 ps under at SS, 2.4 to 7.7 ps under at FF
   * - top tree levels, whole tree / registers alone
     - at most 14 / 12
     - 14 / 12
     - 17 / 14
     - 12 / 8 (top-so5)
   * - every flop of the block on ``clk``, SS / FF
     - within 30 ps
     - 26.4 ps at SS
     - 30.4 / 23.2 ps
     - 26.5 / 29.9 ps
   * - top hold buffers
     - at most 6,809
     - 6,809
     - 8,044
     - 6,307
   * - setup at SS, partition / top / flat
     - top +33.8 ps, flat +34.7 ps, none under release 1.2
     - +41.5 / +33.8 / +34.7 ps
     - +52.6 / +27.2 / +32.5 ps
     - +78.6 / +59.9 / +64.1 ps
   * - hold at FF, partition / top / flat
     - none under release 1.2
     - +14.5 / +10.0 / +10.0 ps
     - +14.7 / +11.4 / +11.4 ps
     - +17.4 / +16.9 / +16.9 ps
   * - block power, mean over the whole workload run
     - at most 108.07 mW
     - 108.07 mW
     - 109.60 mW
     - 107.48 mW
   * - worst drop at a partition instance, 1.25 times the whole-run mean
     - at most 21.0 mV
     - 8.70 mV
     - 8.95 mV
     - 8.62 mV

.. list-table:: Power of the 4,096 block by part, means over the whole workload run (mW, TT)
   :header-rows: 1

   * - Part
     - top-so4 (release 1.2)
     - top-so5
   * - top clock network
     - 3.11
     - 2.72
   * - top registers
     - 5.61
     - 5.60
   * - top hold buffers
     - 2.72
     - 1.47
   * - top repair buffers
     - 8.31
     - 7.93
   * - top port buffers
     - 0.70
     - 0.58
   * - top other logic
     - 0.22
     - 0.24
   * - rule memories
     - 19.21
     - 19.21
   * - four partitions (each: clock network 1.67, registers 3.07, memories 12.60 mW in both)
     - 69.66
     - 69.65
   * - top leakage, every instance
     - 0.07
     - 0.08
   * - block
     - 109.60
     - 107.48

.. list-table:: Hold buffers by the class of their endpoint, 4,096 build
   :header-rows: 1

   * - Class
     - partition, ft-09
     - partition, ft-10
     - top, top-so4
     - top, top-so5
   * - key and payload inputs
     - 938
     - 962
     - 4,438
     - 3,048
   * - other input ports
     - 0
     - 0
     - 138
     - 196
   * - payload stages
     -
     -
     - 819
     - 311
   * - partition outputs into the top
     -
     -
     - 33
     - 69
   * - scan shift
     - 2,293
     - 2,548
     - 414
     - 943
   * - other register paths
     - 85
     - 51
     - 2,066
     - 1,579
   * - more than one class
     - 18
     - 12
     - 136
     - 161
   * - all
     - 3,334
     - 3,573
     - 8,044
     - 6,307

The derivative takes every change that lies in a hook or setting it shares with the 4,096 build, and its own settings follow it where they serve (the BUFx16f trunks at both levels, the hold repair's margins). Where the 4,096 build's choice hurt the derivative, the derivative keeps its own: its memories' clock buffers are BUFx4f, since BUFx12f clocked them up to 3.3 ps ahead of its flops' mean, and its partition clock drivers stay as built, since the SLVT twins put its partitions 10 to 12 ps ahead of its top's flops and its block at 29.1 ps. Release 1.3 left two of its figures worse than release 1.2, the top's hold buffers and the block's whole-run power. Release 1.4 closes both (top2k-04). Sign-off read the derivative's 576 payload inputs' hold at +41 to +79 ps, on about six hold buffers a bit, because the flow repaired the key and payload inputs from 20 ps ahead of the mean arrival for a check between the two clocks that shift mode no longer makes. Its top now repairs them from the core clock's mean arrival once the tree is built (``KEY_PAYLOAD_HOLD_LEAD``), may use the kit's HB4xp67 delay cell for that repair, about 40 ps at FF for under a third of a BUFx4's internal energy (``HOLD_DELAY_CELLS``), and repairs hold to 16 ps on the routed layout. It holds 4,328 hold buffers, and the block draws 107.79 mW at the peak against release 1.2's 109.27 mW. The 4,096 top keeps the 20 ps lead, without which its repair moved to global route and took 7,946 buffers.

.. list-table:: The derivative, release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.2 (ft2k-01, top2k-02)
     - Release 1.3 (ft2k-02, top2k-03)
   * - partition tree levels
     -
     - 7
     - 6
   * - top tree levels
     - at most 13
     - 13
     - 11
   * - every flop of the block on ``clk``, SS / FF
     - at most 27.5 ps
     - 27.5 / 22.1 ps
     - 24.3 / 23.2 ps
   * - top hold buffers
     - at most 6,362
     - 6,362
     - 6,529 (4,328 in release 1.4, top2k-04)
   * - top hold buffers by class: key and payload inputs, other inputs, partition outputs, scan shift, other register paths, shared
     -
     - 3,757, 300, 91, 319, 1,704, 191
     - 3,931, 339, 58, 522, 1,502, 177
   * - setup at SS, partition / top / flat
     - at least +50.4 / +30.1 / +32.4 ps
     - +50.4 / +30.1 / +32.4 ps
     - +76.2 / +58.5 / +64.6 ps
   * - hold at FF, partition / top / flat
     - at least +13.3 / +10.5 / +10.6 ps
     - +13.3 / +10.5 / +10.6 ps
     - +17.8 / +15.9 / +15.9 ps
   * - block power, mean over the whole workload run
     - at most 84.7 mW
     - 84.68 mW
     - 84.90 mW (107.79 mW at the peak in release 1.4, against release 1.2's 109.27 mW)
   * - top's power by part: clock network, registers, hold buffers, repair buffers, port buffers, other logic, leakage
     -
     - 2.61, 5.59, 1.70, 7.59, 0.91, 0.28, 0.07 mW
     - 2.77, 5.57, 1.66, 7.57, 0.91, 0.26, 0.05 mW
   * - each partition
     -
     - 11.68 mW
     - 11.72 mW
   * - worst drop at a partition instance, 1.25 times the whole-run mean
     - at most 21.0 mV
     - 8.62 mV
     - 8.13 mV

Resets
------

``rst_n`` and ``ring_rst_n`` are each synchronized to their own clock by two flops (``sync_2ff``) in the top and applied synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronizer delays assertion as well as release, so both clocks must run while either reset is low. The partition registers the synchronized core reset once more at its ``rst_n`` pin, as it does every port.

Only control state is reset: valid bits, markers, the slip buffer's occupancy, the handshake flags, counters, the BIST engines and the tables-invalid flag. Data registers, the tree levels in flops, the default action and the payload stages have no reset. What each reset clears and keeps, and the minimum lengths of both, are given in Interface, sections Clocks and resets and Resets. Both lengths are longer than the reset's own path of two synchronizer flops and, in the partitions, one more register.

Scan
----

Every flop is on a scan chain, the payload stages included. A chain holds at most 300 flops, all of one clock domain, so no chain crosses between clocks. Chains of one domain within a level are balanced within 10%. They are stitched after placement, which is why the RTL ties ``scan_out`` to 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Top ports
     - Room
     - As stitched
     - Run
   * - each partition
     - 20, all on ``clk``
     - ``scan_in[20i+19:20i]`` for ``u_field_i``
     - 6,000 flops
     - 20 chains of 223 and 224 flops, 4,461 in all
     - ft-06
   * - each derivative partition
     - 20, all on ``clk``
     - ``scan_in[20i+19:20i]`` for ``u_field_i``
     - 6,000 flops
     - 20 chains of 214 and 215 flops, 4,293 in all
     - ft2k-01
   * - top, own flops
     - 20, split between ``clk`` and ``ring_clk`` in proportion to their flops
     - ``scan_in[99:80]``
     - 6,000 flops
     - 18 chains of 222 to 223 flops on ``clk``, 2 chains of 265 to 266 on ``ring_clk``
     - top-12

The top therefore has 100 chains, each with its own ``scan_in`` and ``scan_out`` bit. ``scan_en`` is a single port.

The derivative partition keeps 20 chains. Its 4,293 flops would fit in 15 chains of at most 300, but its ports are those of the 4,096 partition, and each unused chain would leave a ``scan_in`` bit unread and a ``scan_out`` bit constant at both levels. Twenty chains use every port and shift in 215 cycles instead of 287.

Floorplan
---------

The four partitions stand in a 2 x 2 grid, all in R0, between a west strip and an east strip that hold the top's own logic. The partition's outline is sized first, and the top's die follows from the partition's abstract.

Partition outline
~~~~~~~~~~~~~~~~~

.. image:: images/field_tree.png
   :width: 600
   :alt: routed field partition of run ft-10, drawn up to M3

The picture is the routed partition of run ft-10 (rebuilt unchanged in rel-1.3), drawn up to M3 by ``flow/field_tree/picture.py``. The five memories are outlined in orange and named by instance. The level-2 memory stands at the west, and the four level-3 memories form a row east of it with two channels of standard cells. The rows are the light area, where the wires are drawn in light tints of their layer colours, and the dark rims around the memories are their halos, which hold no rows. Power straps are drawn dim. The 36 spare-cell clusters (instances named ``spare_cNN_*``) are outlined in magenta and numbered.

The outline is sized from the routed area, not from synthesis area, because scan, the clock tree and repair add cells after synthesis. Utilization counts standard cells, taps and macros over the core area of the routed partition, with fill and decap left out. The target is 53%.

The first estimate took 3,400 um\ :sup:`2` of standard cells at synthesis, 1,200 um\ :sup:`2` of growth and 7,174 um\ :sup:`2` of macros, 11,774 um\ :sup:`2` in all. At 53% this gave a core of 149.04 um square and an outline of 150.12 um. The cells came out smaller, and the outline was sized again from the routed area of the first partitions.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - cells at synthesis
     - 14,292
     - ft-07
   * - standard cells in the routed partition
     - 3,245.9 um\ :sup:`2`
     - ft-07
   * - one ``fakeram7_64x256`` (33.25 x 46.80 um) and four ``fakeram_256x128`` (16.72 x 84.00 um each)
     - 7,174 um\ :sup:`2`
     - ft-07
   * - cells, taps and macros after global route
     - 10,450 to 10,600 um\ :sup:`2`, about 10,520 um\ :sup:`2`
     - ft-03 to ft-05
   * - core at 53%, sqrt(10,520 / 0.53)
     - 140.9 um
     - ft-03 to ft-05
   * - core on the row and site grid
     - 140.94 um square, 522 rows
     - ft-03
   * - die, with a 0.54 um margin on each side
     - 142.02 um square
     - ft-03
   * - routed utilization
     - 52.9% (10,505 um\ :sup:`2`)
     - ft-06, ft-07

A core two rows smaller (140.40 um) overflowed at global route in the strip at the level-2 read pins and in the band south of the level-3 row, and its hold repair needed 2,419 buffers against 1,566 (ft-03).

The derivative partition was sized from the routed 4,096 partition, whose standard cells grew 1.44 times from synthesis. Its 2,150 um\ :sup:`2` of cells at synthesis and 4,365 um\ :sup:`2` of macros gave 7,460 um\ :sup:`2` and a core of 118.6 um at 53%, taken on the grid as 118.80 um. The first routed run held 53.0%, so the outline was kept.

.. image:: images/field_tree_2k.png
   :width: 600
   :alt: routed derivative partition of run ft2k-02, drawn up to M3

The derivative partition of run ft2k-02 (rebuilt unchanged in rel-1.3), drawn the same way: the bank-0 pair against the east edge below the core's middle with its 12 um pin channel between the two halves, the level-2 memory west of it and higher, and the 32 spare clusters.

.. list-table:: Derivative partition outline
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - cells at synthesis
     - 12,664
     - ft2k-01
   * - standard cells in the routed partition
     - 3,053.2 um\ :sup:`2`
     - ft2k-01
   * - one ``fakeram7_64x256`` and two ``fakeram_256x128``
     - 4,365 um\ :sup:`2`
     - ft2k-01
   * - core on the row and site grid
     - 118.80 um square, 440 rows
     - ft2k-01
   * - die, with a 0.54 um margin on each side
     - 119.88 um square
     - ft2k-01
   * - routed utilization
     - 53.0% (7,476.7 um\ :sup:`2`)
     - ft2k-01

Die
~~~

The die is derived from the partition's abstract and the strip widths, and is kept on the 0.054 um site and 0.27 um row grid. Each partition's lower-left corner is placed on the next M5 track of the top in x and the next M4 track in y, so the partition's pins sit on the top's tracks. This turns the 10 um channels of the settings into 10.044 um, inside the 12 um that the specification allows.

.. list-table:: Die, west to east and south to north
   :header-rows: 1

   * - West to east
     - Width (um)
     - South to north
     - Height (um)
   * - west strip
     - 30.000
     - margin
     - 2.256
   * - ``u_field_0``, ``u_field_1``
     - 142.020
     - ``u_field_0``, ``u_field_2``
     - 142.020
   * - vertical channel
     - 10.044
     - horizontal channel
     - 10.044
   * - ``u_field_2``, ``u_field_3``
     - 142.020
     - ``u_field_1``, ``u_field_3``
     - 142.020
   * - east strip
     - 99.978
     - margin
     - 2.280
   * - die width
     - 424.062
     - die height
     - 298.620

The figures are those of top-12. The margins are set to at least 2.16 um on both sides, and the one below carries the routes from the lower partitions' scan pins to the die's south edge. With the partitions 0.096 um from the die edges, global routing overflowed at those pins (top-04). The rows in the margins are cut back to the strips, so no cell stands above or below a partition. Left in place, they filled with cells and global routing failed along the north edge (top-05a). The first estimate, on the 150.12 um partition, gave a die of 438.05 x 310.50 um.

``u_field_0`` and ``u_field_1`` form the west column at x = 30 um, lower and upper, and ``u_field_2`` and ``u_field_3`` the east column at x = 182.064 um. The lower row starts at y = 2.256 um and the upper row at y = 154.320 um. The four instances therefore sit at different offsets to the 100 um period of the bump pattern, so the power grid below is built to serve any offset.

The derivative top is derived in the same way from the derivative partition's abstract, with the same strip widths, channel setting and margins.

.. image:: images/classifier_2k.png
   :width: 600
   :alt: routed derivative top of run top2k-04, drawn up to M7

The derivative top of run top2k-04, drawn up to M7 by ``flow/classifier/picture.py``: the four derivative partitions in the 2 x 2 grid with 10.008 um channels, the rule memories in the east strip.

.. list-table:: Derivative die, west to east and south to north (top2k-02)
   :header-rows: 1

   * - West to east
     - Width (um)
     - South to north
     - Height (um)
   * - west strip
     - 30.000
     - margin
     - 2.256
   * - ``u_field_0``, ``u_field_1``
     - 119.880
     - ``u_field_0``, ``u_field_2``
     - 119.880
   * - vertical channel
     - 10.008
     - horizontal channel
     - 10.008
   * - ``u_field_2``, ``u_field_3``
     - 119.880
     - ``u_field_1``, ``u_field_3``
     - 119.880
   * - east strip
     - 100.014
     - margin
     - 2.316
   * - die width
     - 379.782
     - die height
     - 254.340

The west column stands at x = 30 um and the east column at x = 159.888 um, the lower row at y = 2.256 um and the upper row at y = 132.144 um. The strips keep their contents, and the rule logic has 23.514 um between the two pairs of rule macros.

The west strip holds the key input and slip buffer, the ring node and registers, the command path, the reset synchronizers and payload stage 1. The east strip holds the hash registers, the rule macros and logic, the default action, the action output and payload stage 2. Each payload stage is held to a 4 um column on the die edge of its ports (top-03). Key fields reach the east column over the west column, and labels of the west column reach the east strip over the east column, on M6 and M7. The payload bus runs west to east on M6 over the partitions, with its repeaters in the vertical channel.

Macros
~~~~~~

Each macro has its pins on its west edge in R0 and blocks M1 to M4.

.. list-table::
   :header-rows: 1

   * - Macros
     - Position
     - Orientation
     - Run
   * - level 2
     - west of the level-3 row and level with its south end, 4 um from it
     - R0, pins west toward the level-1 logic
     - ft-03, ft-05
   * - level 3, low halves of banks 0 and 1
     - a pair facing a 10 um channel, 3 um west of the high pair
     - bank 0 in R180, bank 1 in MX
     - ft-03, ft-05
   * - level 3, high halves of banks 0 and 1
     - a second pair facing its own 10 um channel, 2 um from the core's east edge
     - bank 0 in R180, bank 1 in MX
     - ft-03, ft-05
   * - derivative level 2
     - 4 um west of the level-3 pair, its south edge 17.28 um above the pair's
     - R0
     - ft2k-02
   * - derivative level 3, bank 0
     - one pair facing a 12 um channel, 2 um from the core's east edge, 8.64 um below the core's middle
     - low half in R180, high half in MX
     - ft2k-02
   * - rule macros 0 and 1 (way 0)
     - east strip, 5 um from its west edge, stacked about the die's middle with 2 um between them
     - MY
     - top-05d, top-12
   * - rule macros 2 and 3 (way 1)
     - east strip, 5 um from the die's east edge, stacked in the same way
     - R0
     - top-05d, top-12

The level-3 row is centred in height (y = 28.104 to 112.104 um), which leaves bands of 27.6 um south and 29.4 um north of it for the horizontal routes. The derivative's core is 22 um shorter, and centred there its pair left 18.0 um north of it for the read, correction and compare logic of all 233 bits, whose read data of both slices leave the one channel's north end, and its level-2 memory 16.7 um south of it. Global routing overflowed there by 1,104 tracks (ft2k-01). The derivative's pair therefore stands 8.64 um below the middle and its level-2 memory 8.64 um higher, which gives bands of 26.7 um and 25.4 um, and its channel is 12 um wide. The overflow fell to 29 tracks and detailed routing cleared at its sixth pass (ft2k-02). R180 and MX flip both pairs about x, so the address pins sit at the south ends of the channels, the side nearer the level-2 read logic. The level-2 read word is corrected and compared on the side where it leaves the macro, so only the level-3 address has to pass the macro. Each level-3 pair holds the same bit slice of both banks, so the bank select sits in the channel between them.

In the partition M5 runs north to south only, and horizontal routes pass the 84 um macro row in the bands above and below it. With the row on the south edge and the level-2 macro above it, 612 nets had to cross an edge of 326 tracks, and global routing failed (ft-02). Every arrangement that placed the level-2 macro against the north or west edge, or in the north-west corner, overflowed as well (ft-03).

The rule macros leave a column of 23.5 um between them for the rule logic, with pins facing it from both sides. A seam of 6 um between stacked rule macros in place of 2 um only moved the overflow at their pins (top-05e). Stock tap insertion leaves no taps in rows under 14 um beside a macro, so such rows get their taps by script.

Pins
~~~~

.. list-table:: Top pins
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
     - north, over the west strip
     - M5
     - 130
   * - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]`` (west column)
     - south, under the west strip
     - M5
     - 81
   * - ``scan_in[99:40]``, ``scan_out[99:40]``
     - south, under the east strip
     - M5
     - 120

.. list-table:: Partition pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span
     - Run
   * - ``clk``, ``rst_n``, ``key_in_*``, ``cfg_*``, ``bist_start``
     - west
     - M4
     - from 48.8 um up
     - ft-03, ft-05
   * - ``label_out_*``, ``ecc_corrected``, ``bist_done``, ``bist_fail``
     - east
     - M4
     - from 86 um up
     - ft-03, ft-05
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - whole edge
     - ft-03, ft-05

The partition's inputs enter beside and above the level-2 write and address pins, which keeps them out of the strip west of the level-2 macro that carries its read pins. With the pin sides free, the pin placer put all 281 inputs at the south-west corner, and global routing went 5,166 tracks over in that strip (ft-03).

Every top pin lies on an edge of a strip, so no top pin sits over a partition. The west edge of the top carries 709 pins against 6,221 M4 tracks (top-12). The west edge of a partition carries 281 pins against about 1,940 M4 tracks above 48.8 um (ft-06).

Layers
~~~~~~

The partition routes signals on M1 to M5. Its power pins are M5 straps. The top routes signals up to M7 and keeps M8 and M9 for power. Over a partition the top can use only M6 and M7.

Power grid and bumps
--------------------

Bumps are on a 50 um pitch with centres at (25 + 50i, 25 + 50j) um from the die's lower-left corner, as the package fixes them. VDD is at even i + j and VSS at odd i + j, so each bump row and column alternates nets. The die holds 8 columns and 6 rows, 48 bumps, 24 of each net (top-04). A ninth column, at x = 425 um, no longer fits the 424.062 um die, so the first estimate's 54 bumps dropped to 48.

The derivative die holds 7 columns and 5 rows, 35 bumps, 18 of VDD and 17 of VSS (top2k-02). An eighth column, at x = 375 um, would put its pad past the 379.782 um die. The grid is built to the same settings, and the partitions stand at new offsets to the bumps, so the drop at each instance is checked again (IR budget).

.. list-table:: Top grid as built (top-10 to top-12)
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - M9
     - vertical
     - a pad a bump in a 16 um footprint, drawn as five 2.0 um stripes joined by bars of 1.5 x 2.0 um, since M9 may be no wider than 2.0 um; four strap pairs in each 34 um gap between pad columns, straps 2.0 um wide, 1.75 um clear of the pads (top-14)
   * - M8
     - horizontal
     - strap pairs every 6.25 um, eight between two bump rows and two straps of each net under a pad, straps 2.0 um wide and 1.0 um apart, each pad joined by vias to the straps of its own net only
   * - M7
     - vertical
     - strap pairs every 4.8 um, straps 0.544 um wide, joining M6 to M8
   * - M6
     - horizontal
     - strap pairs every 4.8 um, straps 0.544 um wide, crossing the partitions' M5 pins, signal tracks between them
   * - M5
     - vertical
     - the partition's straps (its power pins), straps of the top's strips and over the rule macros

The M6 and M7 straps are the widest that the layers' width table allows, and M8 straps of 1 um and wider need 1 um between them. The M9 offsets place the centre line of each pair's first strap. At 0.9 um from the pads the router reported 48 M9 spacing violations, and with M8 straps 0.5 um apart 47 M8 violations (top-06, top-07).

The plan's first grid had M6 and M7 pairs every 9.6 um, one M8 pair under each bump row and sparse M9 pairs between the columns. It read 21.7% of static drop in an early floorplan run (top-ir-01). Denser M8 pairs and three M9 pairs in each gap brought this to 2.06 to 2.22% at the partition instances, over the top's 2.0%. Setting one layer at a time to near zero resistance showed that no single layer or via level dominated, so every layer was given as much metal as it allows. On the routed partition's abstract this took the worst drop at the partition pins from 0.74% to 0.48% (top-ir-01).

The partition grid has M1 and M2 rails under every row and M5 strap pairs every 4.32 um, which are also its power pins. It adds a strap pair just inside every end of a row span that faces a macro, six pairs in all, so the rails of the short rows in the channels and beside the level-2 macro are fed from both ends (ft-06). Without them a single via stack fed each such rail, and on ft-05 the drop reached 0.50% at a macro clock buffer against the partition's 0.4%.

Because the top's M6 straps cross the partition's M5 pins at right angles and no gap between M6 pairs is wider than 4.8 um, one partition grid serves all four offsets to the bumps. The payload bus is spread over the gaps between M6 pairs. Each pad is given to sign-off as several source points spread over its footprint, to avoid concentrating each bump's current in one point.

IR budget
~~~~~~~~~

The specification limits static drop to 3% of 0.70 V (21.0 mV) per rail at every partition instance, at 1.25 times the peak workload's power. The drops of the two levels add at every cell of a partition, so the limit is shared out as below. Sign-off runs each level's analysis at the peak window's own power, and its shares are already those of 3% at 1.25 times the power, since a static drop scales linearly with the current. Only the project's check at each partition instance scales the power by 1.25. A miss is fixed in the grid or in the pads' connections, since the package fixes the bumps.

.. list-table::
   :header-rows: 1

   * - Budget
     - Share of 0.70 V
     - Drop (mV)
     - Measured, peak window
     - Run
   * - partition, own grid, at the window's power
     - 0.4%
     - 2.8
     - 0.165% (0.149% over the whole run)
     - ft-11
   * - top, whole die, at the window's power
     - 2.0%
     - 14.0
     - 1.067% (0.995% over the whole run)
     - top-so6
   * - sum at each instance, at 1.25 times the window's power
     - 3.0%
     - 21.0
     - at most 9.52 mV (1.36%), table below
     - own IR check on top-so6

The sum at each instance is the project's own IR check (``classifier_ir``). It solves the top's grid on the routed top, fed at the 48 bump pads, with every top cell at 1.25 times its power in the window of top-so6, each rule memory at 1.25 x 4.8 mW, and each partition at 1.25 times its own run's 22.94 mW (ft-11, ``u_field_0``, which draws more than ``u_field_1``). It reads the top's worst drop on that instance's M5 pins, cut into segments of about 12 um, and adds the partition's own worst drop of ft-11 multiplied by 1.25. M8 and M9, which the platform leaves without resistance, take M7's resistance per length. The check fails where any sum is over 3%.

.. list-table:: Drop at each instance at 1.25 times the power, whole-run mean (top-so5, ft-10) / peak window (top-so6, ft-11)
   :header-rows: 1

   * - Instance
     - VDD sum (mV)
     - VSS sum (mV)
     - VDD top / own in the window (mV)
     - VSS top / own in the window (mV)
   * - ``u_field_0``
     - 5.15 / 5.96
     - 7.13 / 7.82
     - 4.51 / 1.45
     - 6.44 / 1.39
   * - ``u_field_1``
     - 8.62 / 9.52
     - 4.87 / 5.59
     - 8.07 / 1.45
     - 4.21 / 1.39
   * - ``u_field_2``
     - 4.94 / 5.74
     - 4.51 / 5.26
     - 4.29 / 1.45
     - 3.87 / 1.39
   * - ``u_field_3``
     - 4.62 / 5.29
     - 4.68 / 5.39
     - 3.84 / 1.45
     - 4.00 / 1.39

The top takes most of the budget because it carries the whole block's current from 24 bumps of each net down through four layers. A cell in a partition is at most about 2.4 um along an M5 strap from the nearest M6 strap of the top, so the partition's own drop is small. The worst sum lies at the north-west corner of ``u_field_1``, where the nearest bump is a VSS one.

The derivative top is checked in the same way, with its cells at 1.25 times their power in the window of top2k-04, the rule memories as above, and each partition at 1.25 times its own run's 16.50 mW with its own worst drop, both of ft2k-03. The derivative block draws less current, so its 35 bumps keep the drop close to the 4,096 top's. The worst sum, 8.95 mV (1.28%), lies at the north-west corner of ``u_field_1`` on VSS. Sign-off's own analysis of the whole derivative die reads 0.938% at the window's power (0.900% over the whole run of top2k-03), and of its partition 0.173% (ft2k-03).

.. list-table:: Drop at each derivative instance at 1.25 times the power, whole-run mean (top2k-03, ft2k-02) / peak window (top2k-04, ft2k-03)
   :header-rows: 1

   * - Instance
     - VDD sum (mV)
     - VSS sum (mV)
   * - ``u_field_0``
     - 4.13 / 4.94
     - 7.04 / 7.25
   * - ``u_field_1``
     - 4.44 / 5.32
     - 8.13 / 8.95
   * - ``u_field_2``
     - 5.24 / 6.20
     - 4.64 / 5.51
   * - ``u_field_3``
     - 5.03 / 5.88
     - 4.48 / 5.26

Timing budgets
--------------

Partition ports
~~~~~~~~~~~~~~~

Every partition port is registered inside the partition. The partition's port constraints give the top 60% of the period: 0.565 ns of external delay on every input and output. The partition keeps 0.943 - 0.565 - 0.028 = 0.350 ns from a pin to its register, which is enough for a register close to the pin. The top's 0.565 ns covers the longest routes of the floorplan. Key fields travel about 160 um from E0 in the west strip to the east column, and labels about 210 um from the west column to the rule macros, plus the hash.

Top ports
~~~~~~~~~

Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output drives 4 fF. The time left inside is the period less the setup uncertainty and the external delay.

=============================  ============  ==============  ===========
Ports                          Clock         External delay  Left inside
=============================  ============  ==============  ===========
``key_in_*``                   ``clk``       380 ps          535 ps
``act_out_*``                  ``clk``       425 ps          490 ps
``pay_in_data``                ``clk``       470 ps          445 ps
``pay_out_data``               ``clk``       470 ps          445 ps
``ring_in_*``, ``ring_out_*``  ``ring_clk``  2.0 ns          2.972 ns
every port in shift mode       shift         3.0 ns          6.972 ns
=============================  ============  ==============  ===========

Between its two stages the payload bus has one full cycle, 915 ps, to cross about 340 um of die.

Latency
~~~~~~~

A key passes 17 registers (E0 to E16) from ``key_in_data`` to ``act_out_action``, so its latency is 17 cycles while the slip buffer is empty. The slip buffer adds at most three, which gives at most 20 against the specification's limit of 21. The spare cycle is kept for one repeater stage, should a route need it. A stage added to one field's path must be added to all four fields and to the delay line of the tag, the protocol and the marker.

Power
-----

The peak workload is back-to-back random keys with no write pending, every tree level and both rule ways read each cycle, and the payload bus at half toggle (fresh random data every cycle). It is a stretch of the testbench's workload run, which first starts the block and loads every table over the ring at 200 MHz, and then sends a key every cycle. After 200 cycles of keys, once the pipeline is full and the bench has seen no write pending, the bench measures 4,000 cycles, and it prints the simulation time in ns of their first and last clock edge (``FIGURE peak_from_ns``, ``FIGURE peak_to_ns``). Every level's power check reads only that window, in both builds. The window runs from 497,832 to 501,604 ns of a 501,634 ns run, which is 0.75% of it. The run's figures ``lookups_per_cycle`` (1.000) and ``latency_cycles`` (17, the largest latency in the window) feed the throughput and latency goals.

Up to release 1.3 no level's power check had a window, so every power and IR figure of releases 1.0 to 1.3 was a mean over the whole run, in which the logic is nearly idle. Those figures stand only as whole-run means. The table shows what the window holds, from the power runs of the 4,096 partition and top on release 1.3's layouts (run win-00). A pin's toggles a cycle count both edges, so random data gives 0.5.

.. list-table:: Activity over the whole run and in the window, release 1.3's layouts (run win-00), toggles a cycle / share of time high
   :header-rows: 1

   * - Pins
     - 4,096, whole run
     - 4,096, window
     - Derivative, whole run
     - Derivative, window
   * - ``key_in_valid``
     - 0.000 / 0.008
     - 0.000 / 1.000
     - 0.000 / 0.012
     - 0.000 / 1.000
   * - ``key_in_data`` (128)
     - 0.004 / 0.004
     - 0.493 / 0.489
     - 0.006 / 0.006
     - 0.492 / 0.489
   * - ``pay_in_data`` (576)
     - 0.500 / 0.500
     - 0.501 / 0.500
     - 0.500 / 0.500
     - 0.500 / 0.500
   * - ``ring_in_valid``
     - 0.037 / 0.628
     - 0.000 / 0.000
     - 0.037 / 0.625
     - 0.000 / 0.000
   * - rule memories' ``ce_in`` (4)
     - 0.005 / 0.009
     - 0.496 / 0.500
     - 0.007 / 0.014
     - 0.499 / 0.500
   * - ``u_rule_ram0`` read data (256)
     - 0.003 / 0.472
     - 0.344 / 0.423
     - 0.005 / 0.471
     - 0.339 / 0.415
   * - partition's level-0 compare cone (371, derivative 168)
     - 0.002 / 0.100
     - 0.295 / 0.425
     - 0.004 / 0.069
     - 0.330 / 0.407
   * - partition's level-1 word registers' clock pins (1,864)
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
     - 0.000 / 0.000
   * - partition memories' ``ce_in`` (5, derivative 3)
     - 0.004 / 0.009
     - 0.395 / 0.600
     - 0.001 / 0.018
     - 0.000 / 1.000
   * - level-2 memory read data (256)
     - 0.004 / 0.503
     - 0.446 / 0.454
     - 0.005 / 0.503
     - 0.446 / 0.454

In the window a key arrives in every cycle, the level-2 memory is read in every cycle and one of the two level-3 banks (a pair of macros) in every cycle, which gives the 4,096 partition's five chip enables a mean of 0.6 high, and each of the four rule memories is enabled half the time, two of them, one for each way, in every cycle. The ring is idle and no word register is clocked. The payload bus toggles at half rate over the whole run as well, which is why the top's repair buffers already drew 7.9 mW in the whole-run means.

Fields 0 and 1 are both 32-bit addresses with full trees, so the partition's power is measured in the window with the bench naming ``u_field_0`` and again naming ``u_field_1`` (``own_partition_power``). ``u_field_0`` draws the larger in both builds (22.94 against 22.92 mW in the 4,096 build, 16.50 against 16.45 mW in the derivative), so the partition's design names it, and every instance takes its power at the top and in the drop at each instance.

The window check (``own_window``) runs on every level's power run. It fails unless the power run's workload length equals the marked window within one period and ``key_in_valid`` is high in every cycle of it, read from the activity that the power check used. It failed on a real power run whose window was laid over the table load (run win-00), and its self-test in CI gives it a window over the table load, markers in cycles, another length, a cycle without a key, a failed power check and missing markers.

.. table:: SRAM power for IR, at one access per cycle

   ====================  ============  =========  =======
   Macro                 Per instance  Instances  Total
   ====================  ============  =========  =======
   ``fakeram7_64x256``   2.2 mW        4          8.8 mW
   ``fakeram_256x128``   2.6 mW        16         41.6 mW
   ``fakeram7_256x256``  4.8 mW        4          19.2 mW
   block                               24         69.6 mW
   ====================  ============  =========  =======

A partition carries 12.6 mW of SRAM power and the top 19.2 mW of its own. The fakeram Liberty views charge about 2.85 mW of clock-pin internal power and 0.13 mW of leakage to every macro at 1.06 GHz. Added to the figures above, the clock-pin power alone would raise the SRAM power from 69.6 mW to about 138 mW. Sign-off therefore reads run-time copies of the three views with internal power and leakage set to zero, made by ``scripts/zero_macro_power.py``, and the per-instance figures alone carry the SRAM power.

Each level's power by part, over the whole run and in the window, is in the table below. The clock network draws the same in both, since the clock runs throughout. The registers' data, the logic and the repair buffers switch only while keys arrive, so the whole run had them at about a hundredth of their peak, while the payload bus, which the bench toggles throughout, already gave the top's repair and hold buffers most of their power. The memories gain about 0.3 mW a partition and 1.0 mW at the top from their pins' switching, on top of the per-instance figures.

.. list-table:: Power by part, whole-run mean / peak window (mW, TT)
   :header-rows: 1

   * - Part
     - 4,096 partition, ft-10 / ft-11
     - 4,096 top, top-so5 / top-so6
     - derivative partition, ft2k-02 / ft2k-03
     - derivative top, top2k-03 / top2k-04
   * - clock network
     - 1.67 / 1.67
     - 2.72 / 2.71
     - 1.43 / 1.43
     - 2.77 / 2.74
   * - registers
     - 3.07 / 5.13
     - 5.60 / 7.02
     - 2.83 / 4.69
     - 5.57 / 6.83
   * - hold buffers
     - 0.00 / 0.20
     - 1.47 / 1.73
     - 0.00 / 0.19
     - 1.66 / 0.81
   * - repair buffers
     - 0.01 / 0.53
     - 7.93 / 8.99
     - 0.01 / 0.28
     - 7.57 / 8.73
   * - port buffers
     - 0.00 / 0.04
     - 0.58 / 0.74
     - 0.00 / 0.03
     - 0.91 / 0.94
   * - other logic
     - 0.03 / 2.41
     - 0.24 / 1.66
     - 0.03 / 2.13
     - 0.26 / 1.40
   * - memories
     - 12.60 / 12.93
     - 19.21 / 20.21
     - 7.40 / 7.73
     - 19.21 / 20.23
   * - four partitions
     -
     - 69.65 / 91.75
     -
     - 46.89 / 66.02
   * - leakage, every instance
     - 0.03 / 0.03
     - 0.08 / 0.10
     - 0.01 / 0.01
     - 0.05 / 0.08
   * - total
     - 17.41 / 22.94
     - 107.48 / 134.93
     - 11.72 / 16.50
     - 84.90 / 107.79

Releases 1.0, 1.2 and 1.3 were measured again in the window with the current bench (release 1.0 with its own bench and the two markers, since its RTL lacks the build register that the current bench reads), each top counting its own release's partition (win-01). The release targets that rested on whole-run means (108.07 mW for the 4,096 block, release 1.0, and 84.7 mW for the derivative, release 1.2) stand only as such.

.. list-table:: Block power at the peak, by release (mW, TT; whole-run mean in brackets)
   :header-rows: 1

   * - Release
     - 4,096 partition
     - 4,096 block
     - derivative partition
     - derivative block
   * - 1.0 (e813560)
     - 22.77 (17.37)
     - 135.10 (108.07)
     -
     -
   * - 1.2 (81c3886)
     - 22.84 (17.41)
     - 136.77 (109.60)
     - 16.52 (11.68)
     - 109.27 (84.68)
   * - 1.3 (95fc92b)
     - 22.94 (17.41)
     - 134.94 (107.48)
     - 16.50 (11.72)
     - 109.21 (84.90)
   * - 1.4
     - 22.94 (ft-11)
     - 134.93 (top-so6)
     - 16.50 (ft2k-03)
     - 107.79 (top2k-04)

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Run
   * - partition, one instance
     - 14,292
     - 20,175
     - ft-10
   * - top's own
     - 16,914
     - 34,818
     - top-so5
   * - block: four partitions and the top
     - 74,082
     - 115,518
     - ft-10, top-so5
   * - derivative partition, one instance
     - 12,664
     - 18,130
     - ft2k-02
   * - derivative top's own
     - 16,324
     - 35,643
     - top2k-03
   * - derivative block: four partitions and the top
     - 66,980
     - 108,163
     - ft2k-02, top2k-03

Synthesized cells are those of the netlist from synthesis, before scan, the clock tree and repair. Placed cells are the logic of the routed layout: the synthesized cells with scan, the clock trees, the repair buffers and the tie cells (20 a partition, 32 at the top). Spare cells are counted apart (396 a partition, 737 at the top, Spare cells), and so are taps, fill and decap cells, the 24 macros and, at the top, the four partition instances. Release 1.0 placed 19,704 cells a partition and 35,304 at the top (ft-08, top-so3), and release 1.2 19,887 and 36,751 (ft-09, top-so4), whose top held 8,044 hold buffers against release 1.0's 6,809. The top of release 1.3 holds 6,307 (Clock and power recovery). The routed layouts of release 1.2 also held 2,920 taps, 11,435 fill and 27,968 decap cells a partition, and 10,497 taps, 18,147 fill and 88,775 decap cells at the top.

The plan's first estimate was 24,000 cells a partition and 17,000 for the top's own logic, counted at the first synthesis. The top came in at its estimate. The partition synthesizes to 14,292 cells and 2,276 um2 of standard cells, against 24,000 cells and about 3,400 um2, with ``LEAF_INTERVALS`` at 4,096, the largest value that the requirements accept. The estimate was not broken down by part, so the difference can only be placed against the measured netlist:

* 4,460 flops (about 1,300 um2, over half of the cell area). They are the registers that the pipeline, the level-0 node and the eight level-1 words (1,872 flops) need, so the flops are not where the estimate ran over.
* 9,822 combinational cells (about 975 um2). Of these, 1,932 are the XOR and XNOR cells of the SEC-DED decoders and encoders, and 2,448 are compound AND-OR cells (``AO32``, ``OA332``, ``AO332``, ``OA331``) that map the seven-way compares and the word selects with few cells to a bit. The estimate's count implies about twice this much combinational logic.
* 9 clock gates and the 5 macros.

The plan now takes the measured size: 14,300 synthesized cells a partition, 17,000 for the top's own logic, and about 114,000 placed cells in the block. Nothing was added to or cut from the design to reach these figures.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Measured
     - Run
   * - SLVT share
     - at most 28% of cells at each level
     - partition 7.7%, top 11.5%
     - own SLVT check on ft-10 and top-so5
   * - SLVT share, derivative partition
     - at most 28% of cells
     - 2.7%
     - own SLVT check on ft2k-02
   * - SLVT share, derivative top
     - at most 28% of cells
     - 7.7%
     - own SLVT check on top2k-03

LVT cells are not limited.

Spare cells
-----------

Both levels carry spare cells for functional fixes in metal alone. A late change then costs new masks from M1 up, and the base layers of all four partition instances stay as they are.

.. list-table:: One cluster
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 1
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 1
   * - AOI21
     - ``AOI21x1_ASAP7_75t_L``
     - 1
   * - OAI21
     - ``OAI21x1_ASAP7_75t_L``
     - 1
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 1
   * - tie low, tie high
     - ``TIELOx1_ASAP7_75t_L``, ``TIEHIx1_ASAP7_75t_L``
     - 1 each

A cluster is three rows high and 1.51 um wide. The gates are LVT, which most of the logic uses, at drives that can take a few loads over 20 um of wire. The flop is the scan flop that both levels use for every register, in the threshold that the flow gives its flops, so a spare flop can take a register's place in an ECO without a change of timing model.

.. list-table:: Spare cells of each level
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Share of the placed logic
     - Farthest row area from a cluster
     - Run
   * - partition
     - 36
     - 396
     - 2.0% of 19,887
     - 18.3 um
     - ft-09
   * - top
     - 67
     - 737
     - 2.0% of 36,751
     - 18.9 um
     - top-so4
   * - derivative partition
     - 32
     - 352
     - 2.0% of 17,786
     - 18.8 um
     - ft2k-01
   * - derivative top
     - 64
     - 704
     - 2.0% of 35,582
     - 18.9 um
     - top2k-02

The count is set at about 2% of each level's placed logic cells. A metal fix of a logic bug seldom needs more than a few gates, so 2% covers several independent fixes in any part of a level, at a cost of under 0.3% of the core's area. The spread sets the other bound: every point of a standard-cell row must lie within about 20 um of a cluster's centre, so that a spare's wires stay short beside the logic that it joins. In the partition, 25 clusters reach every row area within 19 um, and 11 more raise the count to 2%. The derivative partition needs 23 for its reach and takes 9 more. The top's strips and channels are long and narrow, and 67 clusters are needed to reach every row area there, which comes to 2.0% of its logic. The derivative top's shorter strips are reached by 58, and it takes 64.

The clusters are planned from the floorplan (``scripts/spare_cells.py plan``). The row area is sampled every 2 um along every row, outside the payload columns' regions. Cluster sites are the places where a whole cluster fits on rows with 0.2 um to spare. Sites that reach every sample within 18.5 um are chosen first, greedily by the samples that each reaches, and a site that the others make redundant within 19 um is dropped again. Further sites go where they are farthest from any cluster, up to the level's count. The cells are created once the clock tree is built, with every input tied to the cluster's own tie-low cell and every output left open (``scripts/spare_place.tcl``). Every other cell is held while detailed placement puts them on the free sites nearest their planned places, and they are then set FIRM. In release 1.1 they were created after global placement, ahead of the tree, and the partition's tree came out two levels deeper (Clock and power recovery).

The flow keeps later steps away from the spares in two ways. The FIRM status holds every spare in place through the detailed placements of the clock tree, timing repair and routing. The gates and tie cells are also dont_touch, which repair, resizing and buffering leave alone. The spare flops cannot be dont_touch, because the tree builder stops on a dont_touch flop. Their clock, data, scan input and scan enable are tied low, so they sit on no timing path, are no sink of the clock tree, and give repair nothing to work on. The project's spare check confirms this on the routed layout of each level (``make own_spares``): every planned spare is present with its master, location and orientation as detailed placement left them, every input is on its own cluster's tie-low net and every output is open, and no sampled row point lies over 20 um from a cluster's centre. The spare lists (cell, kind, location, cluster) go into the hand-off package.

Spare flops are not on the scan chains, because the chains are stitched before the spares are created. An unused spare drives nothing, so it hides no fault of the logic. A spare flop that an ECO puts into use is a register without scan, and the scan check and the stuck-at figures then leave it out unless the same ECO also threads it into a chain through its scan input and enable, which takes metal only.

The partition's outline is unchanged, and its utilization is 53.1% in ft-09, against 52.9% in release 1.0 (ft-08). The die-area goal passes on both bounds.

Derivative at 2,048 leaf intervals
----------------------------------

The same RTL is built a second time with ``LEAF_INTERVALS`` at 2,048, chosen by the define ``LEAF_INTERVALS_2048`` in each derivative level's design file, so that no instance takes a parameter override. Both builds are laid out, signed off and released from the same commit, and the 4,096 build stays as released.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off name
     - Instances
   * - top
     - ``classifier``
     - ``classifier_2k``
     - one
   * - partition
     - ``field_tree``
     - ``field_tree_2k``
     - ``u_field_0`` to ``u_field_3``

Clocks, modes, uncertainties, corners, port names, port budgets, latency, throughput, the IR split, layers, the bump plan and the SLVT and chain limits are those of the 4,096 build. The differences are these:

* Memories. Each partition keeps the level-2 ``fakeram7_64x256`` and level-3 bank 0, so the block has 16 macros.
* Tree. The root counts only *b0* to *b2*, so no word, written or corrupted, can send a key to the missing bank. The core refuses a root word with a nonzero *b3* to *b6* and a write to a level-3 node of bank 1. Labels stay 12 bits wide.
* Pipeline. The stages are those of the 4,096 build, E9 included, so the latency stays 17 and at most 20 behind writes. The bank select is a plain register.
* Ring. The derivative has its own ``ID`` and the build register, and its BIST runs and waits for the built macros only (Interface, section Derivative at 2,048 leaf intervals).
* The 4,096 build. Every derivative change stands behind the define. Synthesis of the 4,096 build from the new RTL gives netlists that are byte for byte those of release 1.1 at both levels, and the new RTL is equivalent to the released routed netlists of both levels (run eq-4096-1.2).
* Floorplan. The partition is drawn again for three macros with the same west-to-east flow, and sized for 53% utilization of the routed derivative partition. The four partitions stand in the same 2 x 2 grid, the top's strips keep their contents and the top's rectangle shrinks to fit. The bump array stays anchored at the top's lower-left corner, so each instance sits at a new offset to the bumps and the per-instance IR check is run again.

Each derivative level has its own configuration and build folder (``make LEAF=2048``), and the top's configuration names the derivative partition's own sign-off report, views and GDS.

RTL freeze
----------

The RTL is frozen with the outlines below, which rest on the routed partition and the routed top.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Run
   * - partition die
     - 142.02 um square
     - ft-06, ft-07
   * - partition core
     - 140.94 um square, 522 rows
     - ft-06, ft-07
   * - channels between partitions
     - 10.044 um both ways, at most 12 um
     - top-12
   * - top die
     - 424.062 x 298.62 um
     - top-12

A later change to the RTL needs a reason from a report, a review or a failing test.

Derivative partition
~~~~~~~~~~~~~~~~~~~~

The derivative partition's outline is frozen on its first routed run, which held 53.0% utilization (Partition outline). The derivative top's floorplan rests on it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Run
   * - derivative partition die
     - 119.88 um square, 14,371.2 um\ :sup:`2`
     - ft2k-01
   * - derivative partition core
     - 118.80 um square, 440 rows
     - ft2k-01
   * - derivative channels between partitions
     - 10.008 um both ways, at most 12 um
     - top2k-02
   * - derivative top die
     - 379.782 x 254.340 um
     - top2k-02

Speed grade at 1.20 GHz
-----------------------

The speed grade is the 4,096 build signed off with a 0.833 ns core clock, 1.20 G lookups/s, beside the two 1.06 GHz builds and from the same commit. The RTL, the function and the latency are unchanged, and so are the partition's outline and the top's floorplan, grid and bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off name
     - Instances
   * - top
     - ``classifier``
     - ``classifier_1g2``
     - one
   * - partition
     - ``field_tree``
     - ``field_tree_1g2``
     - ``u_field_0`` to ``u_field_3``

``clk`` is 0.833 ns in func and bist. The ring clock, the shift clock, uncertainties, corners, OCV, the top's port budgets in ns, latency, layers, the IR split and the SLVT and chain limits are the 4,096 build's. The rule memories' per-instance power scales with the access rate to 5.44 mW, and the partition's memories to 2.50 mW and 2.95 mW. The partition's ports keep 60% of the period for the top, 499.8 ps in the flow and 0.500 ns at sign-off.

Each grade level has its own design file, sign-off configuration, constraints and build folder (``make GRADE=1g2``). Its constraints set the core period and then read the 4,096 build's, which take 943 ps when nothing sets it. Its flow settings include the 4,096 level's and change the items below, each behind a setting that only the grade sets, so the 1.06 GHz layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Reason
   * - partition
     - scan outputs held 60 ps inside the top's share in the flow
     - the top's routes from the partitions' scan outputs to its south edge take about 165 ps at SS against a bound of one core period
   * - partition
     - setup repaired to 25 ps, not 45 ps
     - at 45 ps the routed partition came to 54.1%, over the floorplan check's 54.0%; sign-off read the 4,096 partition about 20 ps above the flow
   * - top
     - key and payload inputs repaired for hold from the mean arrival once the tree is built, with ``HB4xp67``
     - as in the derivative top (R31); the 20 ps lead served a shift-mode check that no longer exists
   * - top
     - a second repair pass after the tree
     - the first pass starts over 360 ps short on the scan outputs and the partitions' configuration inputs and stops early
   * - top
     - the five westmost of the top's own chains take scan ports in the west strip
     - their flops stand in the west strip, and their ports in the east strip put chain 83 across the die
   * - top
     - cells of paths under 10 ps after repair swapped to SLVT
     - the write word's check bits, a 14-stage XOR tree from late-clocked copy registers; the swap keeps the footprint
   * - top
     - the routed ECO keeps the tree's LVT leaf buffers of the partitions, and clocks ``u_field_2`` and ``u_field_3`` through an SLVT delay buffer at the clock pin on an SLVT leaf
     - the tree builder balances a partition by its latest flop, so the partitions' flops came 8 to 18 ps ahead of the top's and the block's spread over 37.7 ps (R33)

The trial at placement (runs tr-00 to tr-05) reads +37.3 ps in the partition and +10.3 ps at the top after the tree, at SS in func and bist, so the grade keeps 0.833 ns. The placed partition meets timing down to 0.796 ns, limited by the level-1 word correction, and the placed top down to 0.823 ns, limited by the partitions' configuration inputs. The flat block reads 8.1 ps short on the rule memories' address from the west column's labels at placement. The top's SLVT share after the tree is 26.7%, under the limit of 28%, and the routed partition holds 53.8%. Routed on the same settings (run tr-06), both levels pass sign-off's slack check at 0.833 ns (partition +29.1 ps setup and +17.4 ps hold, top +5.0 ps and +15.5 ps) and the flat block reads +11.3 ps and +7.6 ps, while the block's flops spread over 37.7 ps at SS against 27 ps, the partitions' flops 10 to 20 ps ahead of the top's.

Both levels were then laid out to their final databases and signed off whole at 0.833 ns (runs ft1g2-01 and top1g2-01), with power and IR in the peak window. The partition keeps +29.1 ps of setup and +17.4 ps of hold, the top +4.9 ps and +15.5 ps, and flat timing of the block +5.4 ps and +12.7 ps. The top's worst setup runs from a partition's label through the hash into a rule memory's address, whose hold cell on the address mux's output takes 108 ps at SS. With the partitions' clocks balanced in the routed ECO, the block's flops lie within 23.5 ps at SS and 25.9 ps at FF, and every memory stays in its level's window. The top holds 5,381 hold buffers, the block draws 153.99 mW in the peak window, the worst drop at a partition instance is 9.44 mV, and the SLVT shares are 9.2% and 17.6%.

The testbench measures both clocks' periods and derives its crossing checks from them, so it runs at any core period (Verification).

Hold recovery of the 4,096 top (release 1.6)
--------------------------------------------

Until release 1.5 the 4,096 top repaired the key and payload inputs' hold from 20 ps ahead of the core clock's mean arrival, for a shift-mode check between the clocks that shift mode has since cut (R31). Release 1.6 lays the top out again on the released partition (ft-11, unchanged) with the derivative's method: the repair after the tree starts from the mean arrival and may use the kit's ``HB4xp67``. Floorplan and placement are top-so6's, byte for byte. The routed ECO gains three steps, each behind a setting that only the 4,096 top sets, so the derivative and the grade keep their layouts.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reason
   * - key and payload inputs repaired for hold from the mean arrival once the tree is built (``KEY_PAYLOAD_HOLD_LEAD = 0``), with ``HB4xp67`` (``HOLD_DELAY_CELLS``)
     - as in the derivative and the grade; with the lead the key and payload inputs took 3,048 hold buffers, without it 1,388
   * - the routed ECO's setup step reads every endpoint within 70 ps and may take out delay cells as well as buffers, wherever the cell's output keeps 25 ps of hold without it (``ECO_SETUP_HOLD_CELLS``, ``ECO_SETUP_HOLD_MARGIN``, ``ECO_SETUP_HOLD_KEEP``)
     - ``key_in_valid`` into the key buffer's rows read +59.7 ps of setup behind 102 ps of hold cells while its hold at FF stood at +41 ps; a hold cell often drives a whole row, so the output's own hold slack is read; at 20 ps kept, flat timing read row 0's hold at +14.4 ps
   * - cells on the paths under 75 ps by the flow's extraction take their SLVT twins, registers, clock gates, clock buffers and hold cells aside (``ECO_SLVT_SWAP_SLACK``)
     - flat timing read the write word's check bits at +60.2 ps; the swap keeps footprints and needs no new routing
   * - the clock leaf that the ECO moves onto a nearer driver takes its SLVT twin (``ECO_LONE_LEAF_TWIN``)
     - its one flop was the top's latest at both corners, and the block's flops spread over 27.2 ps at FF

The top was signed off whole with ``--record`` as top-so7, and the released layout, which adds the leaf's swap, whole in the release run rel-1.6. Sign-off's top-level setup at SS is +78.4 ps and its hold at FF +17.0 ps, and flat timing of the block reads +75.8 ps and +17.0 ps, so every mode meets the +64.1 ps flat setup guard of release 1.3 and the hold guards of release 1.4. The worst hold is the same scan hop in the payload's stage-2 column as before, and the inputs' repair from the mean arrival leaves no lower hold: the least hold on a key or payload input path is +40.9 ps at FF. The top holds 3,798 hold buffers against 6,305 (1,388 on the key and payload inputs against 3,048), the block draws 133.89 mW in the peak window against 134.93 mW, hold buffers 0.47 mW against 1.73 mW, and the block's flops lie within 27.0 ps at SS and 25.6 ps at FF. runs/classifier/top-so7-signoff.rst gives the attempts, the counts by class and the power by part.

Flat timing of each build now runs at TT as well as SS and FF, in every mode, and prints the worst setup and hold path of each.

The release is one ``make signoff`` from a fresh clone, which builds, signs off, checks and packages the three builds one after another (R36). Each level's sign-off runs under a meter of its memory, and the run record gives each level's peak. Three tops' sign-off side by side ran out of the machine's 47 GB in release 1.5's run, so builds are not run side by side.

The grade's worst setup path carries an ``HB4xp67`` of 108 ps at SS on the output of a rule memory's address mux, which every leg of the mux passes (R37). The grade's run record gives each leg's setup and hold at SS and FF and where a delay on the short legs would go. The grade's layout stays as released, since its payload input at +5.1 ps would still bound the top.
