First placement of every level
==============================

The layout flow ran on the netlists of the first synthesis with ``make pnr``:
floorplan, power grid, scan flop swap, global placement, scan stitching,
repair and detailed placement at each level, then the partitions' abstracts,
the top with the partitions as blocks, and the top's global route. Timing is
at the slow corner (SS) with the derates and uncertainty of the functional
constraints, ideal clocks and placement parasitics. With four threads a run
and two levels at a time, the whole flow took under two minutes.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 12 12 10 12 8

   * - Level
     - Die (um)
     - Utilization, floorplan / placed
     - Worst setup (ps)
     - TNS (ps)
     - Failing ends
     - Cells (with taps)
     - SLVT
   * - ``amo_bank``
     - 190.656 x 89.280
     - 54.1% / 55.4%
     - +34.7
     - 0
     - 0
     - 20,299
     - 2.1%
   * - ``amo_order``
     - 86.976 x 190.080
     - 54.3% / 57.0%
     - +79.0
     - 0
     - 0
     - 16,915
     - 0.0%
   * - ``amo_slice``
     - 520.704 x 260.352
     - - / 66.5%
     - -131.3
     - -724.8
     - 10
     - 33,572
     - 10.9%

Both partitions meet the goal of -62 ps at placement. Their latest paths are
``issue_line[3]`` into the bank's SRAM address register and the ordering
partition's reissue register to its ``reissue_data`` outputs. The floorplan
check passes at all three levels, and it fails, as it must, on both bad inputs
in ``tests/cases``.

Top
---

The top misses the goal. All ten failing ends are the same path: the
ordering partition's reissue register drives the select of the issue
multiplexer in ``u_request``, and the multiplexed issue bus runs straight to
the input registers of the banks.

.. code-block:: text

   u_order/reissue_valid (amo_order)          144.3  144.3 ^
   rebuffer16104/Y (BUFx5_ASAP7_75t_SL)        57.2  358.3 v   select tree, 677 loads
   _18322_/Y (AO332x1_ASAP7_75t_R)             80.1  535.8 v   issue multiplexer
   rebuffer9827/Y (BUFx5_ASAP7_75t_SL)        215.8  893.4 v
   load_slew19854/Y (BUFx2_ASAP7_75t_R)       310.0 1203.4 v
   u_bank3/issue_data[14] (amo_bank)           14.9 1263.5 v
   library setup time                         -77.8 1132.2
   slack (VIOLATED)                                  -131.3

The select fans out to all 677 payload bits (about 310 ps with its buffer
tree), and the bus must then reach all four banks. The leg to a north bank
crosses a south bank on M7 and ends in the row channel, and neither has room
for a repeater, so two long wires of 216 and 310 ps remain. This is an RTL
path: the reissue leaves ``u_order``'s register, passes the issue multiplexer
and crosses the slice in one cycle. Registering the issue bus in
``u_request`` would cut it, at one cycle more of wake round trip (6 of 8)
and of latency (8 of 10). Letting repeaters stand in the row channels would
shorten the wire legs but not the select tree.

Four runs of the top led to the present settings. The overflow is the total
of the router's congestion report (gcell edges times missing tracks).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Top run
     - Placement WNS (ps)
     - Failing ends
     - Route overflow
     - Route WNS (ps)
   * - 1, density 0.62
     - -239.1
     - 5
     - 10,359
     - -148.4
   * - 2, density 0.40
     - +25.4
     - 0
     - 6,410
     - -162.2
   * - 3, response ports under the response pins
     - -153.8
     - 3
     - 604
     - -114.7
   * - 4, partition-to-port wires left as drawn
     - -131.3
     - 10
     - 672
     - -109.9

In run 1 the placer heaped ``u_request`` under the ordering partition, and
86% of the overflow lay in the south strip. A density of 0.40 spread it along
the strip. The response ports had been spread over the whole width of the
ordering partition, while its response pins take only the west part of its
south edge, so every response wire turned in the strip. With the ports placed
under the pins (run 3) the wires drop straight down, and the overflow fell
to 604, with no area above 104% of what detailed routing can fill:

.. code-block:: text

   Total          8802100       1927499           21.90%             4 /  1 / 672
   Tightest area (202.9, 35.3) (205.2, 37.6) um: 104% of what detailed routing
   can fill; 0.0% of the die is above 100%.

In run 3 a response output still failed (-73.2 ps), because repair had put a
buffer on the wire from the ordering partition's pin to the port and the
placer had moved it far from the path. Wires that join only partition pins,
or a partition pin and a port, are now kept out of repair. The worst setup
at placement moves by over 150 ps between runs whose changes do not touch the
reissue path, so it should be judged on that path alone.

The congestion map is ``build/amo_slice/images/congestion.png`` and the
placed layouts are ``build/LEVEL/images/placed.png``.

Not checked
-----------

* No clock tree is built, so hold, clock skew and the partitions' insertion
  delay are not judged, and the abstracts carry ideal clock latency.
* The core clock net (4,500 pins) is left out of the global route.
* The top is timed through the partitions' abstracts, whose SRAM paths rest on
  typical-only views, so its figures are estimates.
* The partitions were not routed. Their congestion is not judged.
