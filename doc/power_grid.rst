Power grid
==========

The block has one supply, VDD at 0.70 V, and ground VSS. The top's grid takes the current from the 48 bump pads on M9 down through M8, M7 and M6 to the M5 power pins of the four partition instances, and through M5 to the rails of the top's own cells in the strips. Each partition has a grid of its own, built once in the partition's coordinates, whose M5 straps are its power pins. Above the rails, straps stand in pairs of one VDD and one VSS strap. The budgets that the grid was sized for are given in Plan, sections Power grid and bumps and IR budget.

Offsets below are the centre line of a strap, measured from the lower-left corner of the level's die. In a pair the second strap lies one width and one spacing beyond the first. The top's pairs start with VDD, and those of the partition and of the rule memories with VSS.

Top grid
--------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - VDD offset (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - 0.27 (VSS at 0)
     - rails on every row boundary of the strips and channels
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - 0.3
     - strips and channels, kept off the partitions and the rule memories
   * - M5
     - vertical
     - 0.312
     - 0.3
     - 2.16
     - 1.612 from the memory's west edge (VSS at 1.0)
     - over each rule memory, joining its M4 pins to the M6 pairs
   * - M6
     - horizontal
     - 0.544
     - 0.48
     - 4.8
     - 2.0
     - full die width, across the partitions
   * - M7
     - vertical
     - 0.544
     - 0.48
     - 4.8
     - 4.0
     - 1.728 to 296.096 um, across the partitions
   * - M8
     - horizontal
     - 2.0
     - 1.0
     - 6.25
     - 4.0
     - full die width
   * - M9
     - vertical
     - 2.0
     - 1.0
     - 50
     - 35.75, 44.25, 52.75 and 61.25
     - 3.0 to 295.5 um, four pairs in each gap between two pad columns

The M6 and M7 straps are the widest that the layers' width table allows, and signal tracks run between the pairs. M8 has eight pairs between two bump rows, so at least two straps of a pad's own net pass wholly under each pad. The M9 pairs stand 1.75 um clear of the pads and 3.5 um apart. The grid generator drops without a message any strap that comes within 1.75 um of another pair's strap, so a gap cannot hold five pairs.

The routed top has one M5 pair more than the pitch gives, at 326.508 um (VDD) and 326.700 um (VSS), along the west edge of the rule memories. The grid generator placed it at the edge of the memories' blocked area.

Bump pads
---------

Each bump has a pad of its own net on M9 in a 16 um square footprint, centred on the bump. M9 shapes are limited to 2.0 um in width, so the pad is drawn as five vertical stripes of 2.0 um at a 3.5 um pitch, with 1.5 um slots between them, joined by 1.5 x 2.0 um bars along the footprint's top and bottom edges. The stripes reach the pad's own M8 straps through V8 arrays of 0.040 um cuts at a 0.114 um pitch, set 0.020 um inside both metals. No cuts are placed under the bars, because cuts on both sides of a bar's seam with a stripe would stand closer than the V8 spacing. The pad geometry and every bump's centre are listed in the hand-off package's bump plan.

Vias
----

.. list-table::
   :header-rows: 1

   * - Layers
     - Cut (um)
     - Cut pitch (um)
     - Arrays
   * - M1 to M2
     - 0.018
     - 0.036
     - one row of cuts along each rail
   * - M2 to M5
     - 0.018 (V2), 0.018 x 0.024 (V3), 0.024 (V4)
     - 0.036, 0.052, 0.058
     - stacks of 1 x 3, 1 x 2 and 1 x 2 cuts
   * - M5 to M6
     - 0.024 x 0.032
     - 0.058 x 0.066
     - 8 x 2 on the 0.12 um straps and pins, 8 x 5 on the memory straps
   * - M6 to M7
     - 0.032
     - 0.078
     - 7 x 7
   * - M7 to M8
     - 0.032
     - 0.078
     - 26 x 7
   * - M8 to M9
     - 0.040
     - 0.114
     - 17 x 18 where the straps cross, and the pad arrays above

The V6 and V8 cut pitches are set in the grid script, because the generator's default arrays on those layers break the cut spacing rules. The other via levels use the generator's default arrays.

Partition grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - VSS offset (um)
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - 0.54 (VDD at 0.81)
     - rails on every row boundary of the core
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 4.32
     - 2.04 (VDD at 2.232)
     - the partition's full height, extended to its boundary

The M5 straps are the partition's power pins. The regular pitch gives 33 pairs. A further pair stands 0.1 um inside every end of a row span that faces a macro, so that the rails of the short rows in the channels and beside the level-2 macro are fed from both ends. The routed partition has six such pairs, which end 0.531 um inside the partition's south and north edges. The macros' M4 supply bars meet the M5 straps that pass over them through V4 cuts. The partition's rails join the M5 straps through the same via stacks as the top's.

One partition grid at four offsets
----------------------------------

The four instances are placed in R0, at different offsets to the top's grid and to the bump pattern.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower-left corner (um)
     - M6 straps over it, VDD / VSS
     - M5 to M6 via arrays, VDD / VSS
   * - ``u_field_0``
     - (30.000, 2.256)
     - 29 / 30
     - 1131 / 1164
   * - ``u_field_1``
     - (30.000, 154.320)
     - 30 / 30
     - 1170 / 1170
   * - ``u_field_2``
     - (182.064, 2.256)
     - 29 / 30
     - 1131 / 1164
   * - ``u_field_3``
     - (182.064, 154.320)
     - 30 / 30
     - 1170 / 1170

The top's grid script treats each instance as a macro grid with no straps of its own and a halo of zero. Its one rule joins the partition's M5 pins to the top's M6 straps wherever they cross, and the top's M1, M2 and M5 are kept off the instance. Only the top's M6 to M9 pass over a partition. The partition's M5 pins are vertical and run its full height, and the top's M6 pairs are horizontal and run the full die width every 4.8 um. Each pin of each net is therefore crossed by an M6 strap of its own net every 4.8 um, wherever the instance stands, and each crossing gets a via array. An instance's offset moves the crossings along the pins by less than one M6 pitch and changes the number of straps over it by at most one (29 or 30 of VDD above). A strap lands an array on each of the 39 pins of its net (29 x 39 = 1131). Near the partition's south and north edges, where the six row-end pins stop 0.531 um short, an edge strap may reach the 33 full-height pins only, as one VSS strap does over ``u_field_0`` and ``u_field_2``. No partition strap has to line up with a strap of the top, so the partition's grid sets no condition on the offset of an instance. The bump pattern sits differently over each instance, and the M8 and M9 meshes spread the bumps' current before it reaches M6.

Sources
-------

The widths, spacings, pitches and offsets above are the settings of the grid scripts and configuration in the flow hooks (``flow/classifier/pdn.tcl`` and ``config.mk``, ``flow/field_tree/pdn.tcl``), and the via cuts of the pads come from the top's pad script (``flow/classifier/bumps.tcl``). Each figure was compared with the routed layouts that the last sign-off of each level read, through the strap and via tables that the hand-off generates from them, and they agree. The extents, the extra M5 pair, the counts of pins, straps and via arrays, and the array sizes were read from those layouts. Each time the hand-off package is made, the M6 to M9 widths, pitches and offsets of the routed top are checked against the configuration, and the pads against the bump plan.
