flat-02: the thinnest hold margin
=================================

The flat timing check of top-so2 gave hold +4.8 ps at the slow corner and +7.0 ps at the fast corner, below both levels' own sign-off (+9.4 ps at the top, +14.5 ps in the partition). The same routed netlists and sign-off parasitics (top-so2 and ft-08) were timed again in functional mode, and the 20 worst hold paths of each corner were read, with the worst paths through the partitions' input and output pins.

Cause
-----

The flat script loaded the slow and the fast corner into one session. Port budgets count from the mean clock arrival at the registers, and in that session the reference arrival of ``ring_clk`` came out at 384.67 ps at the slow corner, against 390.02 ps with the slow corner alone. Every ring input then launched 5.4 ps early, and the worst path (``ring_in_data[44]`` to ``u_ring.packet[44]``) showed +4.8 ps. At the fast corner the mix moved ``ring_in_valid`` to ``u_ring.packet_valid`` to +7.0 ps in the same way. Sign-off times one corner a session, so its figures did not move.

The script now runs each corner in a session of its own. Nothing in the layout, the views or the repair margin changed.

.. list-table::
   :header-rows: 1

   * - Hold, functional mode
     - slow
     - fast
   * - flat, both corners in one session (top-so2)
     - +4.76 ps
     - +7.01 ps
   * - flat, one corner a session (flat-02)
     - +10.10 ps
     - +9.39 ps
   * - top's own sign-off with the partition views (top-so2)
     - +10.01 ps
     - +9.39 ps

The 20 worst paths
------------------

None of the 20 worst paths at either corner crosses a partition boundary.

At the slow corner the worst is ``ring_in_data[44]`` to ``u_ring.packet[44]`` (+10.10 ps), the only ring path in the list. The other 19 lie between +35.4 and +41.0 ps: inside each partition from ``field_e4`` to ``field_e5`` (bits 4 and 5) and from ``raw1_e3`` to the level-1 words and ``level0_word`` (scan inputs), and in the top from ``u_command.snapshot`` to ``copy_command``, ``copy_index`` and ``copy_inject`` and from ``u_rule.tag_e12[8]`` to ``tag_e13[8]`` (scan inputs).

At the fast corner all 20 lie in the top, between +9.39 and +13.64 ps. Thirteen are scan-input paths of neighbouring flops in ``u_rule`` (``tag_e13``, ``entry_e14``, ``marker_e12``, ``corrected_e14``), ``u_delay``, ``u_key.buffer``, ``u_command.snapshot`` and ``u_command.write_word``. Seven are ring paths: six ring inputs (``ring_in_valid`` and ``ring_in_data`` bits 43, 44, 61, 62 and 63) and the ring's own ``out_data[58]`` to ``packet[39]``.

Lines from the reports::

  flat func  slow setup wns     34.03 tns        0.00 hold wns     10.10 tns        0.00
  flat func  fast setup wns    256.22 tns        0.00 hold wns      9.39 tns        0.00
  u_rule.tag_e13[8]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  271.69  281.09    9.39 (MET)

The partition's pins
--------------------

The worst paths across the boundary, timed flat and at the top through the partition's timing view:

.. list-table::
   :header-rows: 1

   * - Paths
     - Corner
     - Flat
     - Top with the view
   * - into a partition (``u_key.slot_key[31]`` to ``u_field_0`` ``field_e1[31]``)
     - slow
     - +214.7 ps
     - +212.0 ps
   * -
     - fast
     - +86.0 ps
     - +84.5 ps
   * - out of a partition (``u_field_2`` ``label_out_label[2]`` to ``u_rule_ram3`` ``addr_in[2]``)
     - slow
     - +129.2 ps
     - +146.9 ps
   * -
     - fast
     - +43.6 ps
     - +49.0 ps

The view reads the input side 1.5 to 2.7 ps short, which is safe. It reads the output side 5.4 ps (fast) to 17.7 ps (slow) long. The cause of that difference was not isolated. One possible cause, not tested, is the slew at the partition's clock pin, which the view does not see. It leaves nothing out that matters for hold, because the worst output path keeps +43.6 ps flat. The margin stands: the partition's +14.5 ps and the top's +9.4 ps are the same figures that flat timing gives, and the flat run is part of make signoff.

Not run here: the shift and BIST modes (the whole own check runs them in every make signoff).
