Ordering partition to GDS
=========================

The ordering partition (``amo_order``) was taken through the same stages as
the bank (Bank partition to GDS, in this folder) with ``make pnr-amo_order``.
In its planned outline of 86.976 x 190.080 um it could not be routed, so it
is now 98.496 um wide, 11.52 um more, which the top's side margins give up.
At that width it reaches GDS with no router violation, and sign-off passes
slack and electrical at 52.4 ps of setup slack and 14.0 ps of hold slack. The
netlist is synthesized from the RTL of ``cad4eeb``.

Cause
-----

The six memories stand in two rows, each 84 um tall, and fill the partition
from the south strip to the north edge. M1 to M4 are blocked over them, so a
wire from the north half to the south half crosses the line between the rows
on M3 in the 35 um that the memories leave free, or on M5. That line has about
960 M3 and 1,650 M5 tracks. The records of the two north banks (``rec0`` and
``rec2``, 1,366 pins) and the three north memories (about 800 pins) sit north
of it, and the record register, the response and reissue registers and the
output pins sit south of it. Every placement of the first runs put about
2,400 nets across the line, and the router named the cut:

.. code-block:: text

   [WARNING GRT-1285] 2439 nets must cross the edge of the area from (0.0, 0.0)
   to (87.0, 103.2) um, but at these settings the router counts 2243 tracks
   across it, so the route can't finish.

The record select adds to this. Synthesis pairs ``rec0`` with ``rec1`` and
``rec2`` with ``rec3`` (an ``AO32`` and an ``AO221`` for each bit), a north and
a south record each time, so both north records of every bit cross the line.
If the RTL combined ``rec0`` with ``rec2`` and ``rec1`` with ``rec3`` first,
one net a bit would cross, about 680 fewer.

Runs
----

Each run was judged at global route. "Short edges" is the router's count of
gcell edges left short of free tracks, and "over" the tracks beyond the
adjusted capacity. The global route stops the stage when any edge is short.

.. list-table::
   :header-rows: 1
   :widths: 44 12 12 12 10

   * - Run
     - Adjustment
     - Short edges
     - Over
     - WNS (ps)
   * - pairs and one single a row, as placed first
     - 0.25
     - 24
     - 12,693
     - 27.4
   * - every memory facing a lane of its own
     - 0.25
     - 3
     - 16,943
     - 12.1
   * - pairs and one single a row
     - 0.15
     - 1
     - 2,300
     - 26.1
   * - every memory facing a lane of its own
     - 0.15
     - 55
     - 4,432
     - 19.1
   * - slot memory at the top of its row
     - 0.15
     - 0 and 3 (two runs)
     - 3,267 and 5,332
     - 35.1
   * - slot memory at the top of its row
     - 0.10
     - the cut above
     - 1,799
     -
   * - no cells beside the north memories
     - 0.10
     - 30
     - 6,086
     -
   * - 98.496 um wide
     - 0.25
     - 0
     - 2,736
     - 33.1
   * - the same, final flow (``cad4eeb``)
     - 0.25
     - 0
     - 2,650
     - 11.0

Turning every memory to a lane of its own took load off the shared channel
but put the north memories' wires into the strips where the records enter,
and the total grew. Moving the short slot memory to the top of its row closed
the pocket that had opened at the middle of the partition, which drew the
record logic to the line, and it is kept. Keeping cells out of the rows beside
the north memories crossed every north pin over the line exactly once, and
then overloaded the south-east corner (2,513 nets across 2,363 tracks). A
lower adjustment only moved the count between edges.

At 98.496 um the line has about 320 M3 and 240 M5 tracks more, the route
closed at the stock adjustment of 0.25 with no warning that the die is unlikely
to close, and detailed routing ended with no violation.

Outline
-------

.. list-table:: Outline in um
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Before
     - Now
   * - ``amo_order`` die
     - 86.976 x 190.080
     - 98.496 x 190.080
   * - utilization at the floorplan
     - 54.3%
     - 47.8%
   * - top columns
     - 491.328
     - 502.848
   * - top side margins, west and east
     - 14.400 and 14.976
     - 8.640 and 9.216

The top's outline stays 520.704 x 260.352 um. The floorplan check of the
ordering partition now accepts 45% to 60% utilization.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup slack, flow (extracted, SS)
     - 44.9 ps
   * - hold slack, flow (extracted, FF)
     - 14.2 ps
   * - setup and hold slack, sign-off
     - 52.4 ps and 14.0 ps
   * - router violations
     - 0
   * - cells (no fill), SLVT share
     - 18,610, 0.2%
   * - cell area, utilization
     - 1,866 um2, 51.0%
   * - hold buffers
     - 782
   * - port buffers added after routing
     - 575
   * - clock tree
     - 93 buffers, latency 309 to 323 ps, 13.4 ps of skew

The repair of the routed design cleared 47 slew and 38 capacitance
violations that extraction showed on long record wires. The worst setup path
is a reissue register to its output port. The routed picture is
``build/amo_order/images/routed.png``.

Sign-off first failed ``port_buffers``:

.. code-block:: text

   fail port_buffers: 142 ports meet logic with no buffer or pad between:
   rec0_cmp[24], rec0_data[222], rec0_data[235], rec0_data[283] ...

Repair at placement had rebuilt the record select into the port buffers. The
repair stage on the routed design now puts a ``BUFx4`` on every port that
meets logic directly. It counts inverters as logic, so it buffers about 575
ports, and the slack stays as it was.

Later runs took the bank's changes (Bank partition to GDS, in this folder).
Then two scan enable leaf buffers read 332 ps of slew at sign-off, against a
limit of 320 ps, behind a branch buffer of the scan enable tree, which repair
leaves alone. The scan flops of this partition stand in strips around the
memories, so its branch buffers are now ``BUFx8``.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        36 of 36 items passed, 186 s
   figures: period_ns=1.25 setup_slack_ns=0.052371 hold_slack_ns=0.014004

A whole run on an earlier layout (order 5 in the run table) passed 26 checks
and failed ``gatesim``. The ten runs on the synthesized netlist passed, and
the ten on the routed netlist stopped at the first clock edge in the bank's
RTL:

.. code-block:: text

   [1000] %Error: amo_bank_waiters.sv:130: Assertion failed in amo_slice_tb.dut.u_bank0.u_waiters

Equivalence (``rtl`` and ``equiv``) passed on the routed netlist. The
assertions were checked before reset had reached the registers in the bench's
two-state starts, which ``cad4eeb`` has since changed. That run wrote the
partition's row of ``runs/signoff.csv``.

Not checked
-----------

* The top was not laid out again, so its floorplan with the narrower side
  margins is not checked.
* No layout of the fakeram macros exists, so DRC and LVS see them as black
  boxes.
