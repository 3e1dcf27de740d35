Interface
=========

The classifier takes one 128-bit key per core clock cycle and returns an action, a hit flag, an error flag and the key's context tag, 17 cycles later while the slip buffer is empty. Four field partitions (``field_tree``) turn the two IPv4 addresses and the two ports into 12-bit elementary-interval labels. The top (``classifier``) hashes the labels and the protocol two ways into a rule table and gives the action of the highest-priority matching entry. Software reaches the tables and the memory BIST through a 64-bit register ring on its own clock. A 576-bit payload bus passes through the block in exactly two core cycles.

Everything in this chapter can be observed at the top's ports. The partition's own ports are listed at the end for integration and for the partition's sign-off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.06 GHz (0.943 ns). Key, action, payload and the table pipelines.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous. Synchronized to ``clk`` by two flops and applied synchronously.
   * - ``ring_clk``
     - in
     - Ring clock, 200 MHz, asynchronous to ``clk``. Its period must be at least four ``clk`` periods.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous. Synchronized to ``ring_clk`` by two flops and applied synchronously.

Both clocks must run while either reset is asserted. ``rst_n`` must stay low for at least 8 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Each reset acts at the third rising edge of its clock at which its pin is low. Results and ring packets that leave before that edge are unaffected, and those still in flight are dropped. The two resets may be asserted alone or together, in any order.

Key and action
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``key_in_valid``
     - in
     - A key is presented in this cycle. There is no back-pressure: every key presented outside reset is taken.
   * - ``key_in_data[127:0]``
     - in
     - The key, see the table below.
   * - ``act_out_valid``
     - out
     - One result, in key order.
   * - ``act_out_action[31:0]``
     - out
     - Action of the winning entry, or the default action.
   * - ``act_out_tag[15:0]``
     - out
     - The key's context tag.
   * - ``act_out_hit``
     - out
     - A valid entry matched and no error was found.
   * - ``act_out_error``
     - out
     - The default action was forced: an uncorrectable ECC error touched this lookup, a BIST is running, or the tables have not been reloaded since the last BIST or core reset.

When ``act_out_valid`` is 0, the other four outputs are 0.

.. list-table:: Key format
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 31:0
     - source IPv4 address
     - field 0
   * - 63:32
     - destination IPv4 address
     - field 1
   * - 79:64
     - source port, zero-extended to 32 bits
     - field 2
   * - 95:80
     - destination port, zero-extended to 32 bits
     - field 3
   * - 103:96
     - protocol
     - rule hash and match
   * - 119:104
     - context tag
     - returned as ``act_out_tag``
   * - 127:120
     - reserved
     - ignored

A key's result leaves 17 cycles after the key is presented, plus the cycles that the key waits in the slip buffer (0 to 3, see Writes). The largest latency is therefore 20 cycles. Results always leave in key order and no key is dropped or duplicated.

After ``rst_n`` rises, the key presented in the cycle that ends with the third rising edge of ``clk`` at which ``rst_n`` is high is the first key that is taken. Earlier keys are ignored, and ``act_out_valid`` stays 0 until the first taken key comes out.

Payload bus
-----------

``pay_out_data[575:0]`` is ``pay_in_data[575:0]`` delayed by exactly two ``clk`` cycles, in every mode outside scan shift. Neither reset affects it and the two stages hold no reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable. Held at 0 in functional use. Also enables every clock gate.
   * - ``scan_in[99:0]``
     - in
     - Chain inputs. Bits 20i+19 to 20i feed partition ``u_field_i``; bits 99:80 feed the top's own chains.
   * - ``scan_out[99:0]``
     - out
     - Chain outputs, numbered as ``scan_in``.

Each chain holds at most 300 flops of one clock domain. The chains are stitched after placement, so the RTL ties ``scan_out`` to 0 and does not read ``scan_in``.

Tree search
-----------

Each field is searched in an 8-way tree of four levels (1, 8, 64 and 512 nodes). A node holds seven 32-bit boundaries *b0* to *b6*, in ascending order among those that are used. An unused boundary is 0 and never counts, so 0 is never a real boundary.

At each level the child index *c* is the number of boundaries *bj* with *bj* != 0 and *bj* <= *key field*. The node at level 1 is *c0*, at level 2 {*c0*, *c1*} and at level 3 {*c0*, *c1*, *c2*}. The label is {*c0*, *c1*, *c2*, *c3*}, with *c0* in bits 11:9. When software fills the tree from a sorted list of up to 4,095 boundaries, the label equals the rank of the elementary interval that holds the key field. Node *n* of level *l* then holds *bj* = *B*\ [8^(3 - *l*) x (8\ *n* + *j* + 1) - 1], where *B*\ [0] is the smallest boundary, and 0 where the list has no such entry.

Level 0 and level 1 are held in flops. Level 2 is one ``fakeram7_64x256`` at row {*c0*, *c1*}. Level 3 is two banks of two ``fakeram_256x128`` each; the bank is node index bit 8 (*c0* bit 2) and the row is node index bits 7:0.

Node word and ECC
-----------------

A node's data word has boundary *bj* in bits 32j+31 to 32j (224 bits). Its codeword has 233 bits: data in 223:0, Hamming check bits *h0* to *h7* in 231:224 (*h0* in bit 224), and an overall parity bit in 232.

Both codes in the design (node words and rule entries) are the same construction, for *k* data bits and *r* Hamming check bits:

* Number Hamming positions from 1 to *k* + *r*. Positions that are powers of two hold the check bits, *hi* at position 2^i. The others hold the data bits in ascending order: *d0* at position 3, *d1* at 5, *d2* at 6, *d3* at 7, *d4* at 9 and so on.
* *hi* is the XOR of the data bits whose position has bit *i* set.
* The overall parity bit is the XOR of all data and Hamming check bits, so that the whole codeword has even parity.

For node words *k* = 224 and *r* = 8. For rule entries *k* = 105 and *r* = 7, with check bits in 111:105 and parity in 112.

On a read the syndrome *s* is the XOR of the positions of all set bits (data and check bits), and *p* is the parity of the whole codeword.

.. list-table:: Decoding
   :header-rows: 1

   * - *s*
     - *p*
     - Outcome
   * - 0
     - 0
     - no error
   * - 0
     - 1
     - parity bit flipped: corrected
   * - 1 to *k* + *r*
     - 1
     - single error at position *s*: corrected
   * - over *k* + *r*
     - 1
     - uncorrectable
   * - not 0
     - 0
     - double error: uncorrectable

An all-zero codeword is valid.

The level-2 macro word holds the codeword in bits 232:0 and zeros above. At level 3 the low macro of a bank holds codeword bits 127:0 and the high macro holds bits 232:128 in its bits 104:0, with zeros above.

Rule table
----------

.. list-table:: Rule entry, 105 data bits
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - action
   * - 47:32
     - priority (larger wins)
   * - 55:48
     - protocol
   * - 67:56
     - label of field 0
   * - 79:68
     - label of field 1
   * - 91:80
     - label of field 2
   * - 103:92
     - label of field 3
   * - 104
     - valid

Each entry is coded to 113 bits as above. A bucket is one ``fakeram7_256x256`` word: entry 0's codeword in bits 112:0, entry 1's in 225:113, zeros above.

The hash input is the 56-bit tuple *T* = {label 3, label 2, label 1, label 0, protocol}, protocol in bits 7:0 and label 0 in bits 19:8. *T* is extended with zeros to 63 bits and cut into seven 9-bit chunks, *Ci* = *T*\[9i+8:9i\].

* *H0* = *C0* ^ *C1* ^ *C2* ^ *C3* ^ *C4* ^ *C5* ^ *C6*
* *H1* = XOR over *i* = 0 to 6 of *Ci* rotated left by *i* + 1 places within its 9 bits

Way 0 is macros 0 and 1: it reads macro *H0*\[8\] at row *H0*\[7:0\]. Way 1 is macros 2 and 3: it reads macro 2 + *H1*\[8\] at row *H1*\[7:0\]. The bucket address that software writes is {way, hash}, 10 bits.

An entry matches when its valid bit is 1, its four labels equal the lookup's labels and its protocol equals the key's. Among the matching entries of the four candidates the largest priority wins. On equal priority the order is way 0 entry 0, way 0 entry 1, way 1 entry 0, way 1 entry 1, and the first wins.

.. list-table:: Result
   :header-rows: 1

   * - Condition
     - ``act_out_action``
     - ``act_out_hit``
     - ``act_out_error``
   * - tables invalid, BIST running, or an uncorrectable error in any field's tree words or in any of the four candidates
     - default action
     - 0
     - 1
   * - otherwise, an entry matched
     - winner's action
     - 1
     - 0
   * - otherwise
     - default action
     - 0
     - 0

Single-bit errors are corrected and do not change the result. The flags and the default action are taken at the cycle in which the result is registered (pipeline stage E16).

Register ring
-------------

The ring carries one 64-bit packet per ``ring_clk`` cycle. Every packet taken at ``ring_in`` leaves at ``ring_out`` exactly two ``ring_clk`` cycles later, in the same order; a cycle with ``ring_in_valid`` at 0 gives a cycle with ``ring_out_valid`` at 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A packet is presented.
   * - ``ring_in_data[63:0]``
     - in
     - The packet.
   * - ``ring_out_valid``
     - out
     - A packet leaves. 0 while the ring domain is in reset.
   * - ``ring_out_data[63:0]``
     - out
     - The packet. 0 when ``ring_out_valid`` is 0.

.. list-table:: Packet format
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind: 0 read request, 1 write request, 2 response, 3 reserved
   * - 61:56
     - hops
   * - 55:44
     - register address
   * - 43:32
     - tag, returned unchanged
   * - 31:0
     - data

A request with hops at 0 is for this block. It leaves as a response (kind 2) with the same address and tag. A read response carries the register's value in the data field. A write response carries the written data, and its bit 56 is 1 when the write was refused. A request with hops above 0 leaves with hops less one. Responses and reserved packets pass unchanged.

After ``ring_rst_n`` rises, the packet presented in the cycle that ends with the third rising edge of ``ring_clk`` at which ``ring_rst_n`` is high is the first that is taken. Packets presented earlier are dropped.

Registers
---------

Registers are 32 bits wide. An address that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x41434C01
     - Block identifier.
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - Bit 0 busy. Bit 1: the last completed command was refused by the core. Bits 11:8: code of the last completed command.
   * - 0x002
     - ``COMMAND``
     - RW
     - 0
     - Bits 3:0: command code. A write issues the command. Reads give the last code accepted.
   * - 0x003
     - ``REFUSED``
     - RO
     - 0
     - Number of writes to ``COMMAND``, ``TARGET``, ``INJECT`` and ``DATA0`` to ``DATA7`` refused while busy. Saturates at 0xFFFF.
   * - 0x004
     - ``TARGET``
     - RW
     - 0
     - Bits 2:0 table (0 to 3 the tree of field 0 to 3, 4 the rule table). Bits 5:4 tree level (ignored for the rule table). Bits 25:16 index: the node within its level, or the bucket address {way, hash}. For a tree, index bits beyond the level's node count (1, 8, 64 or 512) are ignored. A ``WRITE`` that names table 5 to 7 takes its slot, changes nothing and is not refused.
   * - 0x005
     - ``INJECT``
     - RW
     - 0
     - Bits 7:0 position A, bit 8 enables A, bits 23:16 position B, bit 24 enables B. Each enabled position of the codeword is inverted as the word is written (233-bit node codeword, or 226-bit bucket word). A position past the end has no effect. Stays set until software changes it.
   * - 0x008 to 0x00F
     - ``DATA0`` to ``DATA7``
     - RW
     - 0
     - Staging data, see below.
   * - 0x010
     - ``BIST_DONE``
     - RO
     - 0
     - Bit *m*: macro *m* has finished its BIST.
   * - 0x011
     - ``BIST_FAIL``
     - RO
     - 0
     - Bit *m*: macro *m* failed its BIST.
   * - 0x012
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Lookups with a corrected single-bit error and no uncorrectable one, saturating at 0xFFFF. Lookups during a BIST are not counted.
   * - 0x013
     - ``ECC_UNCORRECTED``
     - RO
     - 0
     - Lookups with an uncorrectable error, saturating at 0xFFFF. Lookups during a BIST are not counted.
   * - 0x014
     - ``CORE_FLAGS``
     - RO
     - 0
     - Bit 0 tables invalid, bit 1 BIST running.

Bits that no field names read 0 and ignore writes.

Registers 0x010 to 0x014 and ``STATUS`` bits 11:1 are a snapshot that the core returns with the acknowledge of every command. They show the core's state at the completion of the last command.

Macro numbers: field *f* has macros 5f (level 2), 5f+1 and 5f+2 (level-3 bank 0, low and high), 5f+3 and 5f+4 (bank 1, low and high). The rule macros are 20 to 23.

.. list-table:: Staging data
   :header-rows: 1

   * - Command
     - Use of ``DATA0`` to ``DATA7``
   * - tree node write
     - ``DATA0`` to ``DATA6`` are *b0* to *b6*.
   * - bucket write
     - Entry *e* in ``DATA(4e)`` to ``DATA(4e+3)``: action; priority in 15:0, protocol in 23:16, valid in 31; label 0 in 11:0, label 1 in 27:16; label 2 in 11:0, label 3 in 27:16.
   * - default action
     - ``DATA0``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Effect
   * - 1
     - ``WRITE``
     - Writes the node or bucket that ``TARGET`` names, coded from the staging data, with ``INJECT`` applied.
   * - 2
     - ``WRITE_DEFAULT``
     - Sets the default action from ``DATA0``.
   * - 3
     - ``BIST_START``
     - Sets the tables-invalid flag and starts the BIST of all 24 macros. It completes once the engines have started.
   * - 4
     - ``CLEAR_INVALID``
     - Clears the tables-invalid flag.
   * - 5
     - ``SNAPSHOT``
     - Nothing besides the snapshot that every command returns.
   * - 6
     - ``CLEAR_COUNTERS``
     - Sets both ECC counters to 0.

Any other code completes with no effect and is reported as refused.

A command is passed to the core domain by a four-phase request and acknowledge. Writing ``COMMAND`` while not busy raises the request and sets busy. The core copies the staging registers and the command when it sees the request, executes it, loads the snapshot, and raises the acknowledge. The ring side takes the snapshot when it sees the acknowledge and drops the request. The core drops the acknowledge when it sees the request fall. Busy is high while the request or the acknowledge seen in the ring domain is high. While busy, writes to the staging registers and to ``COMMAND`` are refused: they have no effect, ``REFUSED`` counts them, and their response has bit 56 set.

While any BIST is running, the core refuses ``WRITE``, ``WRITE_DEFAULT``, ``BIST_START`` and ``CLEAR_INVALID``: they have no effect and complete with ``STATUS`` bit 1 set. ``SNAPSHOT`` and ``CLEAR_COUNTERS`` are always carried out.

Writes
------

A ``WRITE`` or ``WRITE_DEFAULT`` takes one pipeline slot at the key input stage (E0) and travels down the pipeline as a marker in place of a key. Each memory is written in the cycle in which the marker reaches the stage that reads it: level 0 and level 1 in the partition's first stages, level 2 and level 3 at their macros, the rule bucket at its macro, and the default action at the output stage. A lookup ahead of the marker sees the old word and a lookup behind it sees the new word, at every level, in the rule table and for the default action. A key directly behind the marker already sees the new word. The core raises the acknowledge after the marker has passed the output stage.

A key presented in a cycle whose slot a marker takes waits in a slip buffer of three entries. The marker takes the next slot only while the key at the head of the buffer has waited fewer than three cycles and the buffer has room for a key presented in that cycle. No key therefore waits more than three cycles. The buffer drains in cycles with no key, and it empties within three such cycles, so a marker waits while keys keep the buffer's head at three cycles. Keys are never reordered or refused.

BIST
----

``BIST_START`` starts one engine per macro, all on ``clk``. Each engine runs March C- over every row with the all-zeros and all-ones words (write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0), then sets its done bit, and its fail bit if any read differed. ``BIST_START`` clears every done and fail bit. The longest run takes under 3,000 ``clk`` cycles. A BIST leaves every word at zero, a valid codeword, so the tables-invalid flag stays set until software has reloaded the tables and the default action and sends ``CLEAR_INVALID``. Lookups go on during a BIST, at full rate, and each gives the default action with ``act_out_error`` set.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - key pipeline, slip buffer and markers in flight, the core's command copy, the BIST engines (done and fail to 0, BIST not running), the ECC counters. Sets the tables-invalid flag.
     - the macros' contents, levels 0 and 1, the default action, the snapshot, an acknowledge already raised (until the request falls), every ring-domain register
   * - ``ring_rst_n`` alone
     - ring stages, packets in flight, staging registers, ``REFUSED``, the snapshot registers, the request and busy
     - every core-domain register and memory

A write whose command the core has copied always completes, whatever the ring domain does. If the request falls before the core has acknowledged (a ring reset), the core finishes the write, does not acknowledge it, and treats a request that is high after that as a new command. A core reset while the request is high and not yet acknowledged makes the core execute the command again from the staging registers once its reset ends. An acknowledge already raised stays high through a core reset until the request falls, so the ring side always sees a whole acknowledge, and the command is not run again. A ring reset never changes the default action or any table.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a lookup and a write to the word it reads
     - lookups ahead of the marker see the old word, lookups behind it the new one
   * - a key and a marker in the same slot
     - the marker takes the slot, the key waits in the slip buffer
   * - a staging write or a command while busy
     - refused, counted, no effect
   * - a table write, default write, clear or BIST start during a BIST
     - refused by the core, ``STATUS`` bit 1
   * - a BIST start during traffic
     - lookups go on; each result registered after the start and until ``CLEAR_INVALID`` has error set
   * - a ring reset between command and acknowledge
     - the copied write completes unacknowledged, and busy is 0 from the first packet taken after the reset
   * - a core reset between command and acknowledge
     - the command runs again from the unchanged staging registers after the reset
   * - a core reset after the acknowledge, with the request still high
     - the acknowledge stays until the request falls, the ring side takes the snapshot of the completed command, and the command does not run again
   * - two writes to one word
     - carried out in command order, since the second command waits for the first acknowledge
   * - ``CLEAR_COUNTERS`` or a snapshot during lookups
     - one cut in key order, at a free point; lookups ahead of it are counted before it, the rest after
   * - a register read behind a write of the same register
     - returns the written value

Derivative at 2,048 leaf intervals
----------------------------------

The derivative is a second product built from the same RTL with the define ``LEAF_INTERVALS_2048``. Its levels are ``classifier_2k`` and ``field_tree_2k``, with the same modules, ports, clocks, resets, pipeline and register map as the 4,096-interval build. Everything in this chapter holds for it, with the following differences.

Each partition keeps the level-2 memory and level-3 bank 0. Bank 1 and its two macros are left out, so the block has 16 macros. The root (level 0) counts only *b0* to *b2*: *c0* is the number of those boundaries with *bj* != 0 and *bj* <= *key field*, and *b3* to *b6* never count, whatever the stored word holds. Level 3 holds nodes 0 to 255. The label keeps 12 bits, and bit 11 is always 0. Filled from a sorted list of up to 2,047 boundaries, the root holds the 512th, 1,024th and 1,536th (*b0* = B[511]), and the label equals the rank of the key's elementary interval.

The core refuses two more writes, in the same way as any refused command (no effect, ``STATUS`` bit 1 set): a ``WRITE`` to a tree table at level 0 whose *b3* to *b6* (``DATA3`` to ``DATA6``) are not all zero, and a ``WRITE`` to a tree table at level 3 with node index bit 8 set. ``INJECT`` is applied to an accepted root word as to any other, so a double error planted in *b3* to *b6* makes every lookup report an uncorrectable error.

``ID`` reads 0x41434C02. Address 0x018 is a read-only build register, which the 4,096 build leaves unmapped.

.. list-table::
   :header-rows: 1

   * - Build
     - ``ID``
     - Build register (0x018)
   * - 4,096 leaf intervals
     - 0x41434C01
     - 0, which means 4,096 leaf intervals and all 24 macros
   * - 2,048 leaf intervals
     - 0x41434C02
     - 0x0BF39CE7: bits 31:24 give the leaf-interval count as a power of two (11), bits 23:0 the mask of macros present (0xF39CE7)

``BIST_START`` starts the engines of the built macros only, and the BIST ends when every built macro is done. A macro that is not built (5f+3 and 5f+4 of each field) reads 0 in both ``BIST_DONE`` and ``BIST_FAIL``, so software masks both registers with the build register's mask: the BIST has passed when ``BIST_DONE`` equals the mask and ``BIST_FAIL`` is 0.

At the partition ports, ``bist_done[4:3]`` and ``bist_fail[4:3]`` are tied to 0.

Partition ports
---------------

``field_tree`` is placed four times. Every port is registered inside the partition. Ports are timed against ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the top's synchronized core reset, active low, applied synchronously after one more register.
   * - ``key_in_valid``
     - in
     - A lookup slot.
   * - ``key_in_field[31:0]``
     - in
     - The field, ports zero-extended.
   * - ``key_in_write``
     - in
     - A write marker for this partition's tree, in a slot with ``key_in_valid`` at 0.
   * - ``cfg_level[1:0]``, ``cfg_node[8:0]``
     - in
     - Level and node of the write. Stable from two cycles before the marker until the acknowledge.
   * - ``cfg_word[232:0]``
     - in
     - The codeword to write, check bits and injection applied. Stable as ``cfg_level``.
   * - ``label_out_valid``
     - out
     - 11 cycles after ``key_in_valid`` (E1 to E11).
   * - ``label_out_label[11:0]``
     - out
     - The label.
   * - ``label_out_error``
     - out
     - An uncorrectable error in one of this lookup's four node words.
   * - ``ecc_corrected``
     - out
     - A single-bit error was corrected in one of this lookup's node words.
   * - ``bist_start``
     - in
     - One-cycle pulse that starts the engines of the five macros.
   * - ``bist_done[4:0]``, ``bist_fail[4:0]``
     - out
     - Per macro: level 2, level-3 bank 0 low and high, bank 1 low and high.
   * - ``scan_en``, ``scan_in[19:0]``
     - in
     - Scan.
   * - ``scan_out[19:0]``
     - out
     - Scan, tied to 0 in the RTL.

When ``label_out_valid`` is 0, the label, the error and ``ecc_corrected`` are 0.
