Partition and outline sizes
===========================

The partitions are drawn from the first synthesis (First synthesis, in this
folder) at 54% utilization, counted as signoff counts it: cells, taps and
macros over the core. The flops are counted as the scan flops that they become
in the layout flow, and the taps as the flow inserts them. Every size is a
whole number of layout grid steps, 0.576 um across and 0.192 um up, so that a
partition's pins stay on the top's M3 to M7 tracks wherever it is placed. The
core of every level lies 1.08 um inside its die.

Partitions
----------

.. list-table:: Areas in um2
   :header-rows: 1
   :widths: 46 27 27

   * -
     - ``amo_bank``
     - ``amo_order``
   * - cells after synthesis
     - 2,428
     - 1,022
   * - scan swap, 0.0729 um2 a flop
     - 392 (5,371 flops)
     - 139 (1,904 flops)
   * - taps and end caps, 0.0292 um2 each
     - 71 (2,420)
     - 121 (4,152)
   * - macros
     - 5,969
     - 7,374
   * - total
     - 8,860
     - 8,656
   * - core at 54%
     - 16,407
     - 16,029
   * - core as drawn
     - 188.496 x 87.120 (16,422)
     - 84.816 x 187.920 (15,939)
   * - die as drawn
     - 190.656 x 89.280
     - 86.976 x 190.080
   * - utilization at the floorplan
     - 54.1%
     - 54.3%

The bank's height is set by its 84 um data memories, which stand upright. The
die is 89.28 um, the smallest height on the grid that keeps 1.56 um of core
above and below them, and the width follows from the area. Its memories stand
in two facing pairs along the west edge, with the metadata memory beside them
and its pins turned to the logic. The result pins take the east edge and the
request pins the south edge of the logic.

The ordering partition is exactly as tall as the bank column, two banks and
one channel (2 x 89.28 + 11.52 = 190.08 um), so that its record pins can be
placed level with each bank's result pins. Its width follows from the area.
Its six memories stand in two rows at the north, each a facing pair and one
single memory whose pins face east. Its record pins take the west and east
edges, and the response and reissue pins the south edge.

The ordering partition has four times as many end caps as the bank, because
the two rows of memories cut its rows into short pieces.

Top outline
-----------

.. list-table:: Outline in um
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - north band (ring, ``u_ahb``, ``u_counters``, clock entry)
     - 30.144
   * - partition columns, as tall as the ordering partition
     - 190.080
   * - south strip (``u_request``, issue bus, response drop)
     - 40.128
   * - height
     - 260.352
   * - width, twice the height
     - 520.704
   * - columns: 190.656 + 11.52 + 86.976 + 11.52 + 190.656
     - 491.328
   * - side margins, west and east
     - 14.400 and 14.976

The band and the strip keep the widths of the plan, and the height is rounded
up to the grid. Because the outline must stay 2:1, the width is fixed by the
height, and what the columns leave over goes to the side margins. The channels
are 11.52 um (at most 12 um is allowed), the nearest grid size under 12 um.

.. list-table:: Against the plan
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Plan
     - Drawn
   * - bank
     - 196 x 92 um
     - 190.656 x 89.280 um
   * - ordering partition
     - 90 x 194 um
     - 86.976 x 190.080 um
   * - outline
     - 530 x 265 um
     - 520.704 x 260.352 um
   * - channels
     - 12 um
     - 11.52 um

The settings that hold these sizes are ``flow/settings/common.tcl`` (partition
outlines, channel, grid) and ``flow/settings/amo_slice.tcl`` (band, strip and
outline). If a later synthesis changes a partition's area by more than a few
per cent, you must redo this count before the outline is frozen.

Not checked
-----------

* The count takes the cells of synthesis. Placement then adds port buffers,
  repair buffers and the scan enable tree, which brought the placed
  utilization to 55.4% in the bank and 57.0% in the ordering partition. The
  clock tree and the hold buffers on the memory inputs are still to come.
* The top's utilization is not a target, and no margin was left in the band
  or the strip for the top's clock tree.
