Verification
============

The classifier is verified at the ports of the top against a reference model of Interface. One self-checking testbench drives keys, payload words and ring packets into ``classifier`` and checks everything that comes out. The partition is tested in place, as ``u_field_0`` to ``u_field_3`` of the top, so the same bench serves both levels. The layouts are checked by the sign-off command and by the project's own checks, which cover what sign-off leaves out. The Tools document gives which tool runs each step.

Reference model
---------------

The reference model (``model/classifier_model.sv``) holds the trees, the rule table and the default action as software wrote them. It codes and decodes node words and rule entries with the SEC-DED code of Interface, computes both rule hashes and gives each key's labels, action, hit and error flags and error counts.

A write's place among the keys depends on the clock crossing and the slip buffer, which the ports do not show. The bench therefore keeps the writes in flight as pending changes in command order. A result must match the model with some prefix of those changes applied, and each result narrows the set of prefixes that remain possible. A write cut off by a ring reset may be applied or dropped, and the bench probes until a key tells which.

Testbench
---------

The testbench (``tb/classifier_tb.sv``) starts every run with both resets, a BIST to clear the macros and a default action, then loads trees and rules over the ring. It checks the following at every cycle:

* every result against the model, in key order, with its tag,
* a latency of 17 to 20 cycles for every key,
* that a key waits behind no more slip-buffer slots than there are writes pending,
* ring responses, pass-through packets and register reads,
* the counters and the BIST done and fail bits in the snapshot,
* the payload bus two cycles after its input,
* idle outputs at zero, and no hit together with an error.

A run ends with ``BENCH PASS`` only when no check failed and every key has its result. A watchdog stops a run that hangs.

Runs
~~~~

The design description lists twelve runs, the most that sign-off takes, and sign-off runs each of them. Four more runs sweep resets across a ``BIST_START`` handshake and across a write that waits behind keys. CI runs each of them in the simulator as a step of its own (Project checks). The review findings in the last column are those of Design review.

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Covers
     - Review findings
   * - lookup
     - ``+test=lookup``
     - random trees and 48 rules, back-to-back keys then keys in 60% of cycles, ring traffic alongside, counters
     - R8
   * - writes
     - ``+test=writes``
     - a tree write at each level of each field, a bucket write and a default write, each behind back-to-back probes, writes among keys in every cycle with the slip buffer full, staging writes and commands refused while busy
     - R1, R3, R5
   * - ecc
     - ``+test=ecc``
     - single and double errors injected by ``INJECT`` at every level of each field, in each level-3 bank and half and in each rule way, positions past the end of a codeword, the parity bit and a check bit
     -
   * - bist
     - ``+test=bist +bist_fault=u_field_2.u_level3_bank0.u_sram_low +bist_coupling=u_field_1.u_level2``
     - BIST during traffic, commands refused while it runs, errors until the tables are reloaded and cleared, a stuck bit and a coupling fault that the engines must report in the fail bits
     - R4, R14, R15
   * - edges
     - ``+test=edges``
     - partly filled trees with unused boundaries at zero, keys at and one below each boundary, keys of all zeros and all ones
     - R8
   * - core_reset
     - ``+test=core_reset``
     - core reset in mid-traffic with a key in the first cycle after it, and the reset sweep over a write handshake (see Reset sweeps)
     - R14, R16
   * - core_reset_snapshot
     - ``+test=core_reset_snapshot``
     - the core reset sweep over a ``SNAPSHOT`` handshake
     - R16
   * - ring_reset
     - ``+test=ring_reset``
     - ring reset in mid-traffic, the ring reset sweeps over a write and a ``SNAPSHOT`` handshake, and a ring reset while a write waits behind keys in every cycle
     - R2, R3, R13
   * - both_resets
     - ``+test=both_resets``
     - both resets in either order and overlapping, with and without a command in flight, and both at their minimum lengths together, swept over a write and a ``SNAPSHOT`` handshake
     - R16
   * - handshake
     - ``+test=handshake``
     - default action changed in a stream of misses, ring reset against the default action, two writes to one word, every command code and register, pass-through packets on a busy ring
     - R2, R3
   * - workload
     - ``+test=workload``
     - full trees and 480 rules, a key every cycle for 4,000 cycles with no write pending, the throughput and latency figures
     - R7
   * - lookup, second seed
     - ``+test=lookup +seed=2``
     - the lookup run with other tables and keys
     - R8

The workload run fails below 0.999 results a cycle.

The four runs that CI adds:

.. list-table::
   :header-rows: 1

   * - Run
     - Plusargs
     - Covers
     - Review findings
   * - core_reset_bist
     - ``+test=core_reset_bist``
     - the core reset sweep over a ``BIST_START`` handshake, with keys in 80% of cycles
     - R14, R16
   * - core_reset_waiting_write
     - ``+test=core_reset_waiting_write``
     - the core reset sweep over a write that waits behind keys in the slip buffer
     - R1, R16
   * - ring_reset_bist
     - ``+test=ring_reset_bist``
     - the ring reset sweep over a ``BIST_START`` handshake
     - R13
   * - ring_reset_waiting_write
     - ``+test=ring_reset_waiting_write``
     - the ring reset sweep over a write that waits behind keys, with the next command sent while the cut-off write still waits
     - R13

Reset sweeps
~~~~~~~~~~~~

A reset sweep places a reset of its minimum length, 8 ``clk`` cycles of ``rst_n`` or 4 ``ring_clk`` cycles of ``ring_rst_n``, at every edge of one command's handshake. Core offsets are counted from the first core edge after the request rises, where the core's synchronizer first samples it, and ring offsets from the ring edge at which the request rises. Every offset is run with the request rising in each quarter of the ``clk`` period, because whether a short acknowledge or request is sampled depends on that phase. Before each sweep the bench measures the undisturbed handshake in all four phases. It fails if the handshake ends past the sweep, or anywhere but at the edges that the RTL gives for the request's phase (see Crossing spans and request placement below). The end is the ring edge at which ``STATUS``, read every ring cycle, first shows busy low.

.. list-table:: Handshakes at 0.943 ns, counted from the request
   :header-rows: 1

   * - Handshake
     - Acknowledge raised (core edge)
     - End (core edges)
     - End (ring edges)
   * - write, slip buffer empty
     - 23
     - 46 to 47
     - 9
   * - ``SNAPSHOT``
     - 4
     - 25 to 26
     - 5
   * - ``BIST_START``
     - 11
     - 36 to 37
     - 7
   * - write behind keys
     - 62
     - 84
     - 16

The write behind keys is issued after three writes among keys in every cycle have filled the slip buffer. Keys then come in every cycle until core edge 40 and pause for three cycles, which empties the buffer. The marker takes the slot of core edge 43, 39 cycles later than with an empty buffer, and the keys that follow the pause show that slot in the run's log. A ``BIST_START`` is acknowledged once its engines have run for seven cycles.

.. list-table:: Sweeps at 0.943 ns
   :header-rows: 1

   * - Run
     - Reset
     - Handshake
     - Offsets
     - Cases
   * - core_reset
     - ``rst_n``
     - write, slip buffer empty
     - core edges -2 to 48
     - 204
   * - core_reset_snapshot
     - ``rst_n``
     - ``SNAPSHOT``
     - core edges -2 to 27
     - 120
   * - core_reset_bist
     - ``rst_n``
     - ``BIST_START``
     - core edges -2 to 38
     - 164
   * - core_reset_waiting_write
     - ``rst_n``
     - write behind keys
     - core edges -2 to 85
     - 352
   * - ring_reset
     - ``ring_rst_n``
     - write, slip buffer empty
     - ring edges -2 to 14
     - 68
   * - ring_reset
     - ``ring_rst_n``
     - ``SNAPSHOT``
     - ring edges -2 to 14
     - 68
   * - ring_reset_bist
     - ``ring_rst_n``
     - ``BIST_START``
     - ring edges -2 to 14
     - 68
   * - ring_reset_waiting_write
     - ``ring_rst_n``
     - write behind keys
     - ring edges -2 to 21
     - 96
   * - both_resets
     - both, falling in one core cycle
     - write, slip buffer empty
     - ring edges -2 to 10
     - 52
   * - both_resets
     - both, falling in one core cycle
     - ``SNAPSHOT``
     - ring edges -2 to 6
     - 36

After every case the bench checks that ``STATUS`` shows no stray or second acknowledge, since it is read every ring cycle until twelve cycles after the command is seen done. It checks that the next command is given its own acknowledge and snapshot, and it reads back ``STATUS``, the staging registers, the tables-invalid flag and the BIST state as Interface, section Resets, gives them. Lookups are then checked against the model once the tables are valid again.

A core reset that acts by the edge at which a ``BIST_START`` is acknowledged makes the core run the command again, and the BIST then runs to its end with every done bit set (48 of the 164 cases). A later reset stops the BIST. The snapshot that the ring side takes with the acknowledge still shows the BIST running with no done bit, and the next snapshot shows it stopped with its done and fail bits at 0 (116 cases). After a ring reset that cuts off a waiting write, the next command goes in while keys still hold the old write back, and it must not complete before the old marker has had its slot. That happens in 36 of the 96 cases of ring_reset_waiting_write.

Interface does not cover two outcomes that these sweeps reach, and the bench takes them as follows:

* A ``BIST_START`` that the core has copied runs to its end without an acknowledge when a ring reset drops its request, as a copied write completes. The core has copied it whenever the command's write response came back, because the request is then high for at least one ring cycle, which is four core cycles or more. A snapshot after the reset must show the BIST running in those cases, which are 34 to 36 of the 68, depending on the seed.
* A BIST stopped by a core reset leaves each macro partly written, with words of all ones beside words of zeros. The bench takes every macro word as unknown until a whole BIST has run again. Lookups in between are still checked, because the reset also sets the tables-invalid flag and each gives the default action with ``act_out_error`` set.

The four runs that CI adds took 24, 24, 9 and 10 s in the simulator, on four cores shared with a sign-off run (``bench_core_reset_bist`` to ``bench_ring_reset_waiting_write``). They also passed in Verilator, from sign-off's build of the bench, with seeds 1 to 8, in 2 to 8 s each. With the bench as it now stands, CI's function steps passed at both levels:

.. list-table::
   :header-rows: 1

   * - Check
     - Partition (``ci_function_field_tree``)
     - Top (``ci_function_classifier``)
   * - bench
     - 11 of 11 runs pass
     - 12 of 12 runs pass
   * - coverage
     - 91.6% of lines, 93.9% of branches
     - 99.6% of lines, 99.5% of branches
   * - mutants
     - 30 of 30 caught in all logic, 19 of 20 in control logic
     - 30 of 30 caught in all logic, 20 of 20 in control logic

.. list-table:: Bench figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - lookups per cycle
     - 1.000
     - bench workload
   * - largest latency in the peak window, no write pending and the slip buffer empty
     - 17 cycles
     - bench workload

Crossing spans and request placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench derives the span of every handshake from the periods of ``clk`` and ``ring_clk``, as it measures them at their edges, and from the core edge at which the RTL raises the acknowledge (the handshakes table above). Each direction of the crossing has a synchronizer of two flops that sample at the receiving clock's edges, so a change is acted on at the third edge of the receiving clock after it. An edge at the same time as the change is taken to miss it. For a request that rises at a known ring edge and is first sampled at a known core edge, the bench finds the following edges:

.. list-table:: Derived edges of a handshake
   :header-rows: 1

   * - Edge
     - Where it falls
   * - snapshot taken and request low
     - third ring edge after the acknowledge rises
   * - acknowledge low
     - third core edge after the request falls
   * - end of the handshake
     - second ring edge after the acknowledge falls, counted in ring edges from the rise of the request and in core edges from its first sample

Before a sweep the bench computes these edges for every delay from the rise of the request to its first sample, 1 ps apart, and the sweep runs to the latest end that any delay gives. Delays at which a core edge meets a ring edge are left out, since no request is placed there. Each undisturbed handshake must end exactly at the edges computed for its own delay, and the core reset sweeps use the computed edge at which the snapshot was taken. At 0.943 ns the longest handshakes equal the constants that the bench held up to release 1.4.

.. list-table:: Longest handshakes (snapshot taken, end in ring edges, end in core edges)
   :header-rows: 1

   * - Handshake
     - 0.943 ns
     - 0.890 ns
     - 1.000 ns
     - 0.833 ns
   * - write, slip buffer empty
     - 7, 9, 47
     - 7, 9, 50
     - 7, 9, 44
     - 6, 8, 48
   * - ``SNAPSHOT``
     - 3, 5, 26
     - 3, 5, 28
     - 3, 5, 24
     - 3, 5, 30
   * - ``BIST_START``
     - 5, 7, 37
     - 5, 7, 39
     - 5, 7, 34
     - 4, 6, 36
   * - write behind keys
     - 14, 16, 84
     - 14, 16, 89
     - 15, 17, 84
     - 13, 15, 90

The bench places each swept request in the middle of its quarter of the ``clk`` period. At the ring edge three edges before the request is to rise, it computes the phase at which the request would rise and stretches the next low half of ``ring_clk`` by the difference, which is less than one ``clk`` period. Where an edge of the handshake would then meet an edge of the other clock, the stretch is lengthened 1 ps at a time. Waiting for the clocks to drift into the quarter, as the bench did up to release 1.4, does not work at every period. At 0.833 ns the phase moves by 2 ps a ring cycle, so a quarter takes about 104 ring cycles, and at 1.000 ns it does not move at all. Only runs that place commands stretch ``ring_clk``, once for each placed command (core_reset, core_reset_snapshot, ring_reset, both_resets and the four sweeps that CI adds), and the bench leaves the stretch out of the ring period that it measures. All other cycles of ``ring_clk`` are 5.0 ns, and the runs that place no command keep it at exactly 5.0 ns, because sign-off checks each clock's period in some run within 1%.

CI runs the four sweeps at 0.943 ns and at the core period of the 1.20 GHz grade, which it reads from the grade's design description. ``make bench_core_reset_bist BENCH_PERIOD=0.890`` runs one at any other period. ``make bench_crossing_selftest`` raises the acknowledge one core cycle late in a copy of the command core and runs ring_reset_bist at the grade's period. The handshake check then reports the ``BIST_START`` handshake ending 41 core and 7 ring edges after the request, past the sweep's 36 and 6 and not at the 35 and 6 that the RTL gives, while the unchanged core passes.

Runs at four core periods
^^^^^^^^^^^^^^^^^^^^^^^^^

Every bench run of both design descriptions and the four sweeps of CI were run at four core periods, in the simulator and in Verilator (sign-off's build of the bench, run outside sign-off). The partition's eleven runs are the top's twelve less core_reset_snapshot, on the same RTL, so 16 distinct runs cover both levels.

.. list-table:: Bench runs (16 distinct runs)
   :header-rows: 1

   * - Core period
     - Simulator
     - Verilator
     - Release 1.4's bench, simulator
   * - 0.943 ns
     - 16 pass
     - 16 pass
     - 16 pass
   * - 0.890 ns
     - 16 pass
     - 16 pass
     - 8 pass, 8 fail
   * - 1.000 ns
     - 16 pass
     - 16 pass
     - 8 pass, 8 fail
   * - 0.833 ns
     - 16 pass
     - 16 pass
     - 7 pass, 9 fail

Release 1.4's bench fails every run that places a command at the three other periods. At 0.890 ns its handshakes end past its constant spans (``command 1 handshake ends 50 core and 9 ring edges in, past the sweeps``), and at 1.000 and 0.833 ns it finds no request rise in a quarter within 40 ring cycles. At 0.833 ns it also fails handshake (``default action changed by a ring reset``).

.. list-table:: Sweep cases (core_reset_bist, core_reset_waiting_write, ring_reset_bist, ring_reset_waiting_write)
   :header-rows: 1

   * - Core period
     - Cases
     - BIST run again, stopped
     - Cut off before the acknowledge was taken (BIST start, write behind keys)
   * - 0.943 ns
     - 164, 352, 68, 96
     - 48, 116
     - 36, 40
   * - 0.890 ns
     - 172, 372, 68, 96
     - 48, 124
     - 34, 36
   * - 1.000 ns
     - 152, 352, 68, 100
     - 48, 104
     - 36, 40
   * - 0.833 ns
     - 160, 376, 64, 92
     - 48, 112
     - 31, 32

At 0.943 ns, lookup, writes, ecc, bist, edges, workload and lookup with seed 2 give the same log as release 1.4's bench in both simulators, apart from the source line that Verilator prints with ``$finish``. The workload's figures are unchanged: ``lookups_per_cycle`` 1.000, ``latency_cycles`` 17, ``peak_from_ns`` 497592.339 and ``peak_to_ns`` 501364.339 in the simulator, 497831.861 and 501603.861 in Verilator. The runs that place commands print the derived handshake once for each sweep. In Verilator the write behind keys now ends at core edge 83 in phase 0, where it ended at 84, because its request rises in the middle of the quarter and no longer where the drift brought it. Their key and result counts change, because a placement now takes one ring cycle where the old bench waited for the drift, up to seven ring cycles at 0.943 ns, and this also moves the random stream. With that stream, whether a ring reset at the edge at which the handshake ends lets a STATUS read through is drawn anew, so the count of BIST starts cut off in ring_reset_bist is 36 (35 before) and the count of writes cut off in ring_reset is 40 in Verilator (43 before). The cut-off words that no probe tells apart, which are written again, also move with the stream (ring_reset 2 and 2 in the simulator, 1 and 5 in Verilator, both_resets 1 and 0, 0 and 1). Handshake completes one command more, the default write that it now waits for.

.. list-table:: Sign-off function checks at 0.943 ns, release 1.4's bench and this bench
   :header-rows: 1

   * - Check
     - Partition, before
     - Partition, after
     - Top, before
     - Top, after
   * - bench
     - 11 of 11
     - 11 of 11
     - 12 of 12
     - 12 of 12
   * - lines
     - 91.589% (196 of 214)
     - 91.589% (196 of 214)
     - 99.623% (528 of 530)
     - 99.623% (528 of 530)
   * - branches
     - 93.939% (62 of 66)
     - 93.939% (62 of 66)
     - 99.548% (220 of 221)
     - 99.548% (220 of 221)
   * - mutants, all logic
     - 30 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 19 of 20, 1 set aside
     - 19 of 20, 1 set aside
     - 20 of 20, 1 proved equivalent
     - 20 of 20, 1 proved equivalent

Every mutant has the same verdict before and after, and the same lines and branches stay uncovered. Sign-off reads ``ring_clk`` at 5.0 ns in the runs that place no command and at 5.001 to 5.003 ns, averaged over the run, in those that do.

Through sign-off at the grade's period (``signoff/field_tree_1g2.toml`` and ``signoff/classifier_1g2.toml`` with ``--only lock,design,bench``), both levels pass lock, design and bench at 0.833 ns, 11 of 11 and 12 of 12 runs. The workload gives ``lookups_per_cycle`` 1.000, ``latency_cycles`` 17, ``peak_from_ns`` 481645.182 and ``peak_to_ns`` 484977.182. The coverage and mutants checks of both levels at 0.833 ns give the figures and the verdict of every mutant of 0.943 ns. The derivative's function checks (``field_tree_2k``, ``classifier_2k``) pass with this bench with the figures and verdicts of release 1.4's records: 91.589% of lines, 93.939% of branches, 30 of 30 and 19 of 20 mutants at the partition, and 99.623% of lines (529 of 531), 99.55% of branches (221 of 222), 30 of 30 and 20 of 20 mutants at the top.

.. list-table:: CI's bench steps, one after another on two simulator threads beside two sign-off runs
   :header-rows: 1

   * - Step
     - Time
   * - bench_core_reset_bist
     - 26 s
   * - bench_core_reset_waiting_write
     - 19 s
   * - bench_ring_reset_bist
     - 8 s
   * - bench_ring_reset_waiting_write
     - 5 s
   * - bench_sweeps_selftest
     - 19 s
   * - bench_crossing_selftest
     - 15 s
   * - bench_core_reset_bist_1g2
     - 20 s
   * - bench_core_reset_waiting_write_1g2
     - 24 s
   * - bench_ring_reset_bist_1g2
     - 9 s
   * - bench_ring_reset_waiting_write_1g2
     - 7 s

The five new steps add about 75 s to the steps that CI runs one after another, about 530 s in its last recorded run. The two chains of sign-off function runs beside them took about 700 s there, so CI's time should stay near 12 minutes of its 20.

The weaknesses of the derived spans:

* The handshake check sees a change of the RTL's edges only where the change moves an edge across an edge of the other clock. At the placed phases of 0.833 ns an acknowledge one core cycle late shows in the write and ``BIST_START`` handshakes but not in ``SNAPSHOT`` or in the write behind keys. A request synchronizer of one flop, which raises the acknowledge one core edge early, passed ring_reset_bist at 0.833 ns and was caught by core_reset_snapshot alone (``the acknowledge came from the run before the reset`` at core edge 2 in all four phases).
* Requests are placed only in the middle of each quarter. The longest handshake, to which a sweep runs, can come from a delay that no placed request has (at 0.943 ns the ``BIST_START`` handshake ends at core edge 37 only for delays under 109 ps), and no handshake near the edge of a quarter is measured.
* Edges that meet are kept out of the undisturbed handshake only. A reset in a sweep can still fall at the time of an edge of the other clock.
* The loop of default writes in handshake calls ``wait_command`` before each write's response is back, so it does not wait for the write. Only the wait before its ring reset was added.
* Whether a ring reset at the edge at which a handshake ends lets a STATUS read through depends on a random packet, so the count of commands cut off varies with the seed and the simulator. The write sweep of ring_reset at 0.943 ns counts 44 in the simulator, and 40, 44 and 43 in Verilator with seeds 1 to 3.
* Verilator ran the four sweeps and the other periods from sign-off's build of the bench, outside sign-off. Sign-off itself runs the twelve runs of the design descriptions, at 0.943 and 0.833 ns.
* The CI steps at 0.833 ns read the grade's design description and fail where it is missing.

Sign-off checks that use the bench
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Partition result (ft-07)
   * - bench
     - every run on the RTL, with the partition found at its four instances
     - 11 of 11 runs pass
   * - coverage
     - line and branch coverage of the RTL over all runs
     - 91.6% of lines, 93.9% of branches
   * - mutants
     - single changes to the RTL, each run against the bench, in all logic and in control logic
     - 28 of 30 caught in all logic, 17 of 20 in control logic
   * - gatesim
     - every run on the synthesized and the final netlist, from three random start states and from all ones
     - 22 of 22 pass
   * - power
     - power at TT in the functional mode, from the workload run's activity
     - 17.37 mW

Project checks
--------------

These checks run beside sign-off, from the Makefile. The last column gives the bad input that each must fail on, through its own self-test target.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it shows
     - Bad input
   * - four-state reset simulation
     - ``reset_x_sim``
     - the RTL of both levels, started from unknown state, has known control outputs after its resets
     - no reset applied
   * - scan shift simulation
     - ``scan_shift_sim``
     - patterns shift through every chain of the stitched netlist, for the placed and the routed partition and for the routed top with its partitions
     - a scan enable tied low
   * - SLVT share
     - ``slvt_share``
     - the share of SLVT cells at each level, at most 28%
     - a layout of 75% SLVT
   * - clock-tree figures
     - ``clock_tree``
     - insertion delay and skew at the flops, memories, clock gates and partition pins of both levels at SS and FF, from the routed layouts with sign-off's parasitics, against the budgets of Plan, section Clock tree
     - a clock leaf with 100 times its capacitance, and a top without the partition's figures
   * - flat timing
     - ``flat_timing``
     - the top and its four partitions timed flat in every mode, each partition with its own parasitics
     - a 50 ps clock, and a missing netlist
   * - floorplan check
     - ``field_tree_check``
     - the partition's layers, macro orientations and keep-outs, pin sides, supply pins, utilization of 53% within one point and the scan chains
     - no target
   * - IR per partition instance
     - ``classifier_ir``
     - the worst static drop on the M5 pins of each partition instance, against the top's share
     - no target, seen to fail on a limit under the drop and on a voltage file cut short (top-ir-01)
   * - placed-design gate
     - ``ci_place_gate``
     - every SDC name matches, every endpoint is timed, the placement is legal and every supply pin is on the grid
     - an SDC naming a port that does not exist
   * - reset sweeps outside the design description
     - ``bench_core_reset_bist``, ``bench_core_reset_waiting_write``, ``bench_ring_reset_bist``, ``bench_ring_reset_waiting_write``
     - each run of the bench passes in the simulator and ends with ``BENCH PASS``
     - the command core with its acknowledge cleared by a core reset, as before R16, which core_reset_bist must fail (``bench_sweeps_selftest``)
   * - equivalence of the placed partition
     - ``field_tree_equiv``
     - the placed netlist of the partition matches the RTL with ``scan_en`` at 0
     - one gate of the level-2 decoder changed

   * - spare cells
     - ``own_spares``
     - every planned spare of both levels is present, with the master, location and orientation that it had after detailed placement, every input on its own cluster's tie-low net, every output open, and every sampled row point within 20 um of a cluster
     - a spare moved by one site, and a spare input moved onto a logic net (``spare_check_selftest``)
   * - metal-only ECO
     - ``metal_only``
     - an ECO layout keeps every instance's master, location and orientation, adds and removes none, and holds the same shapes as its base on every GDS layer below M1
     - a moved, resized, turned, added or removed cell, a changed gate or active shape, a missing select layer and an unlocked tap, each on a small layout built from the kit's cells (``metal_only_selftest``)

The synthesized top is also checked for equivalence with its RTL, with the partitions as boxes (``classifier_equiv``), and a routed or placed top database against its RTL with ``scan_en`` at 0 (``classifier_equiv_layout``).

Known weaknesses
----------------

Survivor 90 of the top's mutants check makes a BIST engine write in every read cycle as well (``issue_write`` stuck at 1, ``rtl/mem_bist.sv:48``). It changes nothing at the ports. The macros read before they write in one cycle, so the read data is the same. In a read-and-write element the extra write stores the word that the next cycle stores, and in a read-only element it stores the zeros that the row already holds. With macros that behave as specified, no test at the ports can see this mutant.

The four runs that CI adds to the bench are not in the design description, so sign-off's coverage, mutants and gate-level simulation checks do not run them. They run on the RTL alone.

The write behind keys is swept for one wait of 39 cycles. Longer waits, such as the 44 ring cycles that a write has been seen to wait, are not swept. Neither it nor the ``BIST_START`` is swept with both resets together, and the BIST sweeps plant no memory fault, so their fail bits are only checked at 0.

The fakeram timing views are typical only, so every path to or from a macro is an estimate, timed with a 10% derate at SS and FF. The macros' power and IR drop are the specification's per-instance figures.

The bench plants three kinds of memory fault, all in the macro models and selected by plusargs that take a list of instance names: bit 0 of row 5 stuck at 1 (``+bist_fault``), a write of 1 to bit 0 of row 6 that also sets bit 0 of row 5, which only a descending pass finds (``+bist_coupling``), and a write of 0 to bit 0 of row 8 that sets bit 0 of row 9, which only a write in the final read-only pass disturbs (``+bist_disturb``). No other memory fault is modelled.

Survivor 100 of the partition's mutants check (the write step of a BIST engine toggling in every element, ``rtl/mem_bist.sv:94``) is equivalent to the design. The write step is used only in the read-and-write elements, the first element takes one cycle a row, and every macro has an even number of rows, so the step is back at 0 when the first read-and-write element starts. A side-by-side simulation of the engine with and without the mutant over 14,715 cycles, with restarts and resets, showed no difference.

The syndrome range check of the decoders is seen at the ports only for words in macros. INJECT inverts at most two positions: one gives a syndrome from 1 to 232, or 0 for the parity bit, and two read as a double error whatever the syndrome. A word in flops (tree levels 0 and 1) can therefore never show an odd-weight error with a syndrome above 232. In macros the bist run adds a planted stuck bit to two injected errors, which reaches the check at levels 2 and 3. No rule macro carries a stuck bit, so the check of the rule entries' decoder is not reached.

Sign-off's rtl check does not prove every compare point. The points that it leaves undecided rest on 64 random runs of 20,000 cycles, which found no difference from the RTL. In the release run rel-1.1 these were 929 of the partition's 14,229 points and 451 of the top's 16,558. The sign-off runs ft-09 and top-so4, on the same layouts, left 904 and 445, and rel-1.0 left 931 and 444. The release run rel-1.2 left 904 and 445 on the same netlists, and 776 of the derivative partition's 13,447 points and 445 of its top's 16,558, as ft2k-01 and top2k-02 did. All of them lie in the SEC-DED decoders and encoders and in the tree's boundary compares. The table below is printed by ``scripts/rtl_points.py`` from each level's sign-off report and its list of undecided points:

.. code-block:: sh

   python3 scripts/rtl_points.py --run RUN build/signoff/field_tree build/signoff/classifier

.. list-table:: Compare points left to random cycles (rel-1.1)
   :header-rows: 1

   * - Level
     - Logic
     - Points
     - Registers and pins
   * - ``field_tree``
     - ``field_tree``, ``secded_decode`` of the level-0 word or the write codeword, into the corrected copy
     - 226
     - ``level0_copy``, ``level0_copy_corrected``, ``level0_copy_uncorrectable``
   * - ``field_tree``
     - ``field_tree``, ``secded_decode`` of the level-1 word (E3 to E4)
     - 226
     - ``corrected_e4``, ``error_e4``, ``word1_e4``
   * - ``field_tree``
     - ``field_tree``, ``secded_decode`` of the level-2 word (E6 to E7)
     - 226
     - ``corrected_e7``, ``error_e7``, ``word2_e7``
   * - ``field_tree``
     - ``field_tree``, ``secded_decode`` of the level-3 word (E9 to E10)
     - 226
     - ``corrected_e10``, ``error_e10``, ``word3_e10``
   * - ``field_tree``
     - ``field_child``, the count of the seven 32-bit boundary compares, into the child registers
     - 12
     - ``child0_e2``, ``child1_e5``, ``child2_e8``, ``label_out_label``
   * - ``field_tree``
     - ``field_child``, the count of the seven 32-bit boundary compares, straight into a memory address
     - 13
     - ``g_bank1.u_level3_bank1.u_sram_high.u_ram/addr_in``, ``g_bank1.u_level3_bank1.u_sram_low.u_ram/addr_in``, ``u_level2.u_ram/addr_in``, ``u_level3_bank0.u_sram_high.u_ram/addr_in``, ``u_level3_bank0.u_sram_low.u_ram/addr_in``
   * - ``field_tree``
     - all
     - 929 of 14,229
     -
   * - ``classifier``
     - ``rule_unit``, ``secded_decode`` of the four candidate entries (E13 to E14)
     - 428
     - ``u_rule.corrected_e14``, ``u_rule.entry_e14``, ``u_rule.uncorrectable_e14``
   * - ``classifier``
     - ``command_core``, check bits of ``secded_encode`` for a node or two entries, with the ``INJECT`` mask
     - 23
     - ``u_command.write_word``
   * - ``classifier``
     - all
     - 451 of 16,558
     -

The proof gives each SAT call a limit of 3,000 conflicts, as its command line in the check's folder shows, and it closes quickly only where it finds nodes of the netlist equal to nodes of the RTL. The decoders offer none. Each corrected data bit depends on the whole codeword through the overall parity and on the syndrome, whose bits are XOR trees over about half of the word each. Synthesis builds these trees from two-input XOR and XNOR cells, with terms shared among the syndrome bits and in an order different from the RTL's reductions. Wide XOR trees that match only at their outputs are the hard case for a SAT solver, so every corrected data bit and both flags of each decoder run out of conflicts: 224 data bits and two flags at each of the partition's four decoders, and 105 data bits and two flags for each of the top's four candidate entries. The write word of the command core is the same case. Its undecided bits are the positions that carry check bits, 23 of them in rel-1.1 (17 in top-so4, 16 in rel-1.0), XOR trees over the 224 bits of a node or the 105 bits of an entry, selected by the target table and XORed with the ``INJECT`` mask. The data bits of the write word pass through a mux only and are proved.

The child index of a level is the number of nonzero boundaries at or below the 32-bit field, a sum of seven 32-bit magnitude compares. Synthesis maps the compares into compound AND-OR cells and adds the seven results in another order than the RTL's chain, so here too few inner nodes match. The three bits of each count were left undecided in rel-1.0 (27 points) and in rel-1.1 (25), in the child registers of levels 0 to 2, the three low label bits and the low address bits of the level-2 and level-3 memories. In ft-09, on the same netlist as rel-1.1, the proof closed on all of them, so these points lie near the proof's conflict limit and either outcome can come up in a run.

No undecided point lies in a retimed or merged register. Every register of the netlist has its clock and reset proved against a register of the RTL, and no ``[[retimed]]`` entry is listed. Sequential depth plays no part either, because each point is the next state of one register or the value at one memory pin, compared from matching states. The same logic is also exercised on the final netlist by the bench's ``ecc`` run, with single and double errors at every level and in every rule way, as part of sign-off's gatesim check.

The DRC deck is run on a sample of the layout. The kit has no sign-off deck, so sign-off runs the flow's KLayout deck on 10 um windows drawn by a seed: 45 of the partition's 225 and 258 of the top's 1,290 in each run. The top's windows, with the margin that each cut keeps, overlap most of the 48 bump pads only in part, so no pad is checked whole. Release 1.1 runs the deck with four further seeds at each level on the release layouts (``--only drc --seed N``, each with its own output folder), beside the draw of the whole sign-off runs. The partition's four ran before the release commit and the top's four beside the release run, and the DRC seed record of release 1.1 gives each run's markers by rule.

.. list-table:: DRC runs of release 1.1
   :header-rows: 1

   * - Run
     - Windows
     - Verdict
     - Markers in rules that stock blocks keep clean
     - Markers in rules that stock blocks also break
   * - ft-09, the whole run's draw
     - 45 of 225
     - pass
     - 0
     - 19,407 in 10 rules
   * - partition, seeds 1 to 4
     - 45 of 225 each
     - pass, pass, pass, pass
     - 0, 0, 0, 0
     - 18,609, 17,942, 18,200 and 18,651, in 9 or 10 rules
   * - top-so4, the whole run's draw
     - 258 of 1,290
     - pass
     - 0
     - 560,919 in 14 rules
   * - top, seeds 1 to 4
     - 258 of 1,290 each
     - pass, pass, pass, pass
     - 0, 0, 0, 0
     - 547,834, 558,710, 558,542 and 554,013, in the same 14 rules

No marker fell in a rule that a stock block keeps clean, so nothing needed a fix. The markers of the rules that stock blocks also break are not judged. They lie in the via-to-metal auxiliary rules (``V2.M3.AUX.2`` to ``V7.M8.AUX.2``), in M1, M4 and M5 spacing, and in the cells' own local-interconnect, gate and contact rules (``LIG.S.4-5``, ``LIG.LISD.S.7``, ``GATE.S.1``, ``V0.S.1``), as in release 1.0. Each seed draws its windows on its own, so the five draws of a level may share windows, and how many windows they cover together was not counted.

LVS traces the GDS's metal and vias to every pin of the cells, the macros and, at the top, the partitions' LEF pins, supplies included, and checks that every n-well reaches a tap. It extracts no devices, because the kit has no device-level deck, so a wrong transistor inside a cell's layout would not be found. Each cell's layout is held to the library's.

The antenna check does not apply, because the kit has no antenna rules. No antenna repair was run.

In shift mode no hold check is made on paths between ``clk`` and ``ring_clk``, by an exception in the top's shift-mode constraints that gives this reason. Each scan chain stays in one clock domain, and in shift every flop takes its scan input, so no shift data travels on the functional D paths between the domains. The endpoints that missed hold by up to 17 ps on those paths before the exception was added (top-06 to top-12), such as ``u_command.copy_data[151]`` and ``u_command.copy_data[173]``, are scan flops on chains of the ``clk`` domain: their scan enable comes from ``scan_en`` and their scan input from the previous ``clk`` flop of the chain, so in shift they take no data from the ring side. In the functional and BIST modes the same paths are crossings, bounded by a maximum delay and judged by sign-off's crossings check.

The partition's timing view reads hold on paths out of a partition 5.4 ps (fast) to 17.7 ps (slow) higher than flat timing does (flat-02). The worst such path keeps +43.6 ps in flat timing, which make signoff runs, so the top's figure is not affected.

Survivors answered
~~~~~~~~~~~~~~~~~~

The other survivors of the partition's first mutants checks got better tests, each seen to fail on a copy of the RTL with the mutant applied and to pass on the design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - 102 (top's check)
     - descending row count of a BIST engine (``rtl/mem_bist.sv:102``)
     - bist, the coupling fault in field 1's level-2 memory
   * - 13
     - level-2 decoder, bit 7 of the syndrome stuck at 1 in its range check (``rtl/secded_decode.sv:52``)
     - ecc, a single error at every codeword position
   * - 29
     - level-1 decoder, bit 3 of a position constant inverted in the data correction (``rtl/secded_decode.sv:57``)
     - ecc, a single error at every codeword position
   * - 105
     - BIST engine element decode (``rtl/mem_bist.sv:46``)
     - bist, the disturb fault
   * - 106
     - level-3 decoder, syndrome in range stuck at 1 (``rtl/secded_decode.sv:52``)
     - bist, two injected errors beside a stuck bit

Derivative at 2,048 leaf intervals
----------------------------------

The derivative (``classifier_2k`` and ``field_tree_2k``) is verified by the same testbench and reference model, compiled with the define ``LEAF_INTERVALS_2048`` as its RTL is. The model takes the build from the define, and every run first checks that the RTL package gives the same number of leaf intervals. In the derivative the model counts only *b0* to *b2* at the root and holds level-3 nodes 0 to 255. It expects the core to refuse the two writes that Interface, section Derivative at 2,048 leaf intervals, adds, and it expects ``BIST_DONE`` to equal the mask of built macros after a BIST. A ``+bist_fault``, ``+bist_coupling`` or ``+bist_disturb`` list with a name that matches only macros the build does not have fails the run. Every run of either build reads ``ID`` and the build register (0x018) after reset.

.. list-table:: Registers read in every run
   :header-rows: 1

   * - Build
     - ``ID``
     - Build register
   * - 4,096 leaf intervals
     - 0x41434C01
     - 0
   * - 2,048 leaf intervals
     - 0x41434C02
     - 0x0BF39CE7

Both design descriptions of the derivative list the same twelve runs. Ten of them are runs of the 4,096 build, and full_tree and build take the places of core_reset_snapshot and the second lookup seed.

.. list-table:: Runs of the derivative
   :header-rows: 1

   * - Run
     - Plusargs
     - Covers
   * - lookup, writes, ecc, edges, core_reset, ring_reset, both_resets, handshake, workload
     - as in the 4,096 build
     - what these runs cover in the 4,096 build, with trees of up to 2,047 boundaries, root words that use *b0* to *b2* alone, and errors injected into level-3 bank 0 only. The handshake run also checks that unlisted addresses read 0 while every staging word is nonzero.
   * - bist
     - as in the 4,096 build
     - the bist run of the 4,096 build. The disturb faults fall on the 16 built macros.
   * - full_tree
     - ``+test=full_tree``
     - trees of exactly 2,047 distinct boundaries in all four fields with every node written, keys at, one below and one above each root boundary with rules for each, keys of all zeros and all ones, then random keys
   * - build
     - ``+test=build``, with ``+bist_fault`` on every built macro but field 1's level 2, which gets ``+bist_coupling``
     - the first BIST with a fault in each built macro, the refused writes, the writes beside them, and errors planted in *b3* to *b6* of the root

The build run starts like every run, with a BIST, but with a fault in each of the 16 built macros, so ``BIST_DONE`` and ``BIST_FAIL`` must both read 0xF39CE7 before the tables are loaded and lookups begin. It then writes ``ID`` and the build register and reads both back unchanged. Four root writes follow, one per field, each with one of *b3* to *b6* nonzero (data bit 96, 144, 175 or 223) and with *b0* to *b2* chosen so that the first of eight probe keys would change its label. Four level-3 writes go to node index bit 8 set, at the row of bank 0 that a probe key passes through. After each of these eight writes ``STATUS`` must show bit 1, and the eight keys must give the same action, hit and error as before the write. The 4,096 build takes the same writes, and the model then follows them.

The writes beside these must be taken in both builds: a root write with node index bit 8 set, a bucket write whose ``TARGET`` gives level 3 and index bit 8, and default action writes whose ``TARGET`` names a tree at level 0 and at level 3 in bank 1, with ``DATA3`` to ``DATA6`` nonzero. Last, ``INJECT`` plants two errors in *b3* to *b6* of the root of fields 0 and 3. Every key must then give the default action with ``act_out_error`` set, and ``ECC_UNCORRECTED`` must count them. One error at the same place is corrected and counted in ``ECC_CORRECTED``.

Each of the changes below, made to a copy of the RTL, was seen to fail the run that the last column gives, in the simulator. The checks that fail at the read after reset or at the first BIST are part of every run.

.. list-table:: Changed RTL that the derivative's runs fail on
   :header-rows: 1

   * - Change
     - File
     - Failing run
   * - the core refuses neither of the two writes
     - ``command_core.sv``
     - build, ``STATUS`` bit 1 clear after the first root write
   * - the core takes a write to bank 1
     - ``command_core.sv``
     - build, ``STATUS`` after the first bank-1 write
   * - the core takes a root word with *b3* to *b6* nonzero
     - ``command_core.sv``
     - build
   * - the BIST ends only when all 24 done bits are set, as in the 4,096 build
     - ``command_core.sv``
     - lookup, the first BIST does not end
   * - the done bits of bank 1 tied to 1
     - ``field_tree.sv``
     - lookup, ``BIST_DONE`` shows the bank-1 bits
   * - the build register reads 0x0BF39CE6
     - ``ring_node.sv``
     - lookup, at the read after reset
   * - ``ID`` reads 0x41434C01
     - ``classifier_pkg.sv``
     - handshake, at the read after reset
   * - an unlisted address reads a staging word
     - ``ring_node.sv``
     - handshake
   * - bit 2 of the descending row count of every BIST engine inverted
     - ``mem_bist.sv``
     - bist and build, the coupling fault in field 1's level 2

A bench whose ``+bist_fault`` names ``u_field_0.g_bank1.u_level3_bank1.u_sram_low`` fails in the derivative, because that macro is not built.

The function checks of sign-off passed at both levels of the derivative, each run on two cores beside other sign-off runs. The same checks of the 4,096 build, run with the changed bench, gave the figures that Testbench, section Runs, gives for them.

.. list-table:: Function checks of the derivative
   :header-rows: 1

   * - Check
     - Partition (``ci_function_field_tree_2k``)
     - Top (``ci_function_classifier_2k``)
   * - bench
     - 12 of 12 runs pass, 10.7 s of simulation
     - 12 of 12 runs pass, 12.5 s of simulation
   * - coverage
     - 91.6% of lines, 93.9% of branches
     - 99.6% of lines, 99.6% of branches
   * - mutants
     - 30 of 30 caught in all logic, 19 of 20 in control logic
     - 30 of 30 caught in all logic, 20 of 20 in control logic
   * - time
     - 603 s
     - 723 s

Derivative gaps
~~~~~~~~~~~~~~~

* The root's compare ignores *b3* to *b6*, but no run can show it. The core refuses every root word with *b3* to *b6* nonzero, and ``INJECT`` inverts at most two positions, which are either corrected or read as uncorrectable. A copy of the RTL that compares all seven root boundaries passes the build run.
* The end of a BIST leaves out the done bits of the macros that are not built. Every engine of 256 rows ends in the same cycle, so leaving out one more built macro's done bit would not change the cycle in which the BIST ends, and no run can show it.
* Survivor 106 of the partition's mutants check holds the level-3 decoder's range check at 1 in its corrected flag only. The flag then differs only in lookups that are uncorrectable as well, and the top counts no correction in those, so the change cannot be seen at the top's ports.
* core_reset_snapshot, the second lookup seed and the four reset sweeps that CI adds (Project checks) run on the 4,096 build only. The derivative's gate-level simulation was not part of these checks.
* A tree write whose node index lies beyond its level is tested only at the root, with index bit 8 set. The bench takes the index within the level's size, as the partition does, which Interface does not state.
* The full_tree and build runs also pass on the 4,096 build in the simulator, but neither is in that build's design descriptions.

Clock and hold checks of release 1.3
------------------------------------

``make tree_path`` compares the partition's timing views with tables taken from release 1.0's views, entry by entry at SS and FF, and fails on any entry over (``views/reference``, written by ``scripts/tree_path_compare.py extract``). Its self-test lowers one late entry of a reference 1 ps under the view and must fail. ``make recovery_figures`` gives each level's power by part, hold buffers by the class of their endpoint and the tree's figures, and ``make recovery_selftest`` shows each of its scripts failing on made-up bad input. The weaknesses found in this release:

* The tree builder's depth and latency change by a level or more with small changes of the placement. The clock port buffer and the BUFx16f trunks gave the same depth on every placement tried, but only ``tree_path`` and the clock check would show a later placement that moved them.
* The partitions' own hold is repaired on the flow's estimates, and the top's hold is repaired once more on the routed, extracted layout. Most of the top's hold buffers sit on paths that sign-off reads well over their margin (the payload inputs at 40 to 70 ps in release 1.2's layout), and no step removes a hold buffer that extraction shows to be unneeded, except on endpoints within 20 ps of setup.
* The clock hook's placement estimates put the top's flops 15 to 30 ps later than sign-off on the BUFx16f trunk, so the partitions' delay buffers and the ECO's SLVT drivers rest on measured layouts, not on the hook's estimate. The block's skew is checked on every layout, and a change of placement can move it.
* The project's spare check does not know a spare that a metal-only ECO has put into use, and fails on such a layout at that spare (ft2k-eco1, top-eco2).
* The derivative top held 6,529 hold buffers, over release 1.2's 6,362, and stood open in ``signoff/pending`` under ``derivative_hold_buffers``. Release 1.4 repairs its key and payload inputs from the mean arrival with the kit's delay cell, and it holds 4,328 (top2k-04).

Peak power window checks of release 1.4
---------------------------------------

The bench's workload run prints the first and last clock edge of its 4,000 measured cycles in ns (``FIGURE peak_from_ns``, ``FIGURE peak_to_ns``), and every level's power check reads that window. Nothing else in the bench changed, and every run keeps its checks and results (``lookups_per_cycle`` 1.000, ``latency_cycles`` 17). ``own_window`` (``scripts/power_window.py check``) reads each level's sign-off folder and fails unless the power check passed, the workload's length equals the marked window within one period, and ``key_in_valid``, from the activity that the power check used, is high in every cycle of the window. It failed on a real power run of the derivative partition whose window was laid over the table load (win-00), and ``make power_window_selftest``, a CI step, shows it failing on a window over the table load, markers in cycles read as ns, a power run of another length, one cycle without a key, a failed power check and missing markers, and passing on the marked window. ``own_partition_power`` runs the partition's power check again on a copy of its design whose bench names the other 32-bit field, and fails if that field draws more than the named one (``u_field_0``, in both builds). ``make clock_extremes`` traces the top's earliest and latest flops at FF, and the same flops at SS, stage by stage on sign-off's parasitics. The weaknesses of this release:

* Power is at TT with activity from a run without cell delays, so glitch power is left out, and the memories' power is the specification's per-instance figure plus what their pins switch. The window is one stretch of 4,000 cycles of random keys and random payload, not a search for the worst one.
* A top's power check takes a partition's power only from a partition run that says PASS. A partition run with ``--only`` gives PARTIAL, and a top measured after it counts its partitions at their Liberty views' power (about 0.3 mW each). The old releases' blocks in win-00 and win-01 were therefore measured on scratch copies of their tops' configurations that state the partition's window power, and the released levels were signed off whole, partition first.
* Release 1.0's RTL lacks the build register that the current bench reads, so release 1.0 was measured with its own bench and the two markers added. Its workload is the same task with the same seed.
* The top's ECO judges the lone clock leaf's new siblings by the flow's own extraction, which reads the block's spread differently from sign-off's. The SLVT twins it chose were checked on sign-off's parasitics (top-so6), and the clock check of every layout would show a later one that misses.
* The window check reads the activity that sign-off wrote. It checks the window's length and its keys, not the tree levels' reads or the rule ways, which the activity table of win-00 shows for release 1.3's layouts only.

Speed grade checks of release 1.5
---------------------------------

The grade's levels run the same sign-off configurations as the 4,096 build's, with the bench at 0.833 ns, and the same own checks through ``make signoff``. Its top reads the partition's own sign-off report (``[[macro]] report``), so the block's power and the drop at each instance are sign-off's. Both final databases were shown equivalent to the RTL (``make GRADE=1g2 field_tree_equiv`` with the final database, ``make GRADE=1g2 classifier_equiv_layout``), and sign-off's DRC ran on both levels with four further seeds, every run passing with no marker in a judged rule (runs/grade-1g2-signoff.rst).

* The partition clock cells of the grade's routed ECO (``ECO_PARTITION_CLOCK``) were chosen from tr-06's sign-off figures and the flow's delay of each candidate. They are fixed settings, not a search, so a change upstream of the ECO can move the block's spread, and only the clock check of that layout would show it. top1g2-01 leaves 3.5 ps of the 27 ps at SS and 1.1 ps at FF.
* The top's worst setup (+4.9 ps) and flat timing's (+5.4 ps) run through a 108 ps ``HB4xp67`` that the hold repair at global route put on the output of a rule memory's address mux, which every leg of the mux passes. The grade's routed ECO removes only buffers, not the kit's delay cells, from paths close to setup, so this margin was left as it is. The path's legs are read in the grade's run record, section Rule memory address path.
* The flat block was timed at SS and FF only in release 1.5. Release 1.6 times it at TT too.
* The hand-off's mode constraints of the grade source the shared ones from ``base/``. They were read in a timing session with the package's netlist, which gave ``clk`` at 0.833 ns. The port budgets count from the mean clock arrival through sign-off's SDC helper, as in the 1.06 GHz packages.

Hold recovery checks of release 1.6
-----------------------------------

The 4,096 top of release 1.6 runs the same sign-off configuration and own checks as before, through ``make signoff``. top-so7 was signed off whole with ``--record``, and its final netlist was shown equivalent to the RTL (``make classifier_equiv_layout``). The released layout adds one clock leaf's threshold swap (hr-07) and was signed off whole in the release run. Flat timing now runs every mode at SS, TT and FF and names the worst setup and hold path of each. Each level's sign-off in ``make signoff`` runs under a memory meter (``scripts/peak_memory.py``), which sums the resident memory of the command's processes every two seconds and also reads the machine's memory in use. It is a measurement, not a check, and it fails only when it cannot read ``/proc`` or start the command.

* The ECO's setup step judges each hold or delay cell by the hold slack at its output, less the cell's least delay, in the flow's own extraction. The top's view of a key input's hold differs from the flat block's, whose mean clock arrival includes the partitions' flops, so 25 ps is kept where flat timing lost up to 9 ps against the top (hr-03). Two cells taken out on one path could still add up, since only paths with a cell already taken out are skipped.
* The threshold step swaps cells on paths under 75 ps by the flow's extraction, which reads the write word's paths about 10 ps under flat timing. The threshold was set from one layout's figures.
* The moved clock leaf takes its SLVT twin whatever its arrival, because the flow reads its new wire from estimates. The block's flops lie within 27.0 ps at SS, at the budget, and 25.6 ps at FF.
* Sign-off's drc group ran with seeds 1 and 2 on top-so7's layout and with seeds 1 to 4 on the released layout, every run passing with no marker in a judged rule. The other levels' seeds were not run again, since their layouts equal release 1.5's.
* The path legs of the grade's worst setup path were read from the layout with the cell's arcs set to zero delay, which keeps its pin load and wires. Removing the cell was not laid out.

Scan enable checks of release 1.7
---------------------------------

Release 1.7 changes only the shift mode's constraints at both levels: ``scan_en`` holds no case value there, so each level's sign-off times it as an input at the shift period, at every scan flop's enable pin and every clock gate's test enable, with the rest of the mode at SS, TT and FF. The layouts are release 1.6's, byte for byte, and the release run rel-1.7 signed off all six levels whole. ``make scan_en_paths`` reads the paths from ``scan_en`` on sign-off's netlists and parasitics at SS and FF, for the partition alone, the top alone with the partition's timing views, and the flat block. It walks the buffer tree of ``scan_en`` to its endpoints, sorts them into scan flops' enable pins, clock gates' test enables and partition pins, and fails where no path from ``scan_en`` is timed, an endpoint is left untimed or a slack is negative. Its self-test runs it with release 1.6's constraints, where the timer reports no path from ``scan_en``, and sees it fail.

* The top's sign-off stops at the partitions' ``scan_en`` pins, because the partition's timing view is written in the functional mode and holds no check there. Each partition's own sign-off times its pin against the partition's 6.0 ns budget, and only flat timing, an own check, times the whole path from the top's port.
* The report sorts endpoints by cell master: ``SDF*`` as scan flops, ``ICG*`` as clock gates, and ``BUF*``, ``INV*``, ``HB*`` and ``CKINV*`` with one input and one output as the tree's cells. A tree cell of any other master would end its walk as an endpoint of its own, which the report lists as other and fails when no path reaches it.
* In shift mode the functional paths are now timed at the 10 ns shift clock as well. Their hold equals the functional mode's, which times them at speed.
