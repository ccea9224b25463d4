Top to GDS
==========

The top (``amo_slice``) was laid out again on the RTL of ``adc2b09``, which
registers the issue select a cycle ahead, with the routed partitions' views and
the wider ordering partition (Ordering partition to GDS, in this folder). The
first runs met timing at placement and after the clock tree, and stopped at
global route, where the issue bus to the north-east bank missed by 283 ps.
With the issue multiplexer placed under the ordering partition and a clock
trunk of the top's own, the top now meets setup at global route and was routed
in detail, repaired and written as GDS.

Runs to global route
--------------------

.. list-table:: Figures at the slow corner, in ps
   :header-rows: 1
   :widths: 40 16 12 12 20

   * - Run
     - Stage
     - WNS
     - TNS
     - Note
   * - channels between the bank rows kept free
     - ``6_detail_place``
     - -114.0
     - -131.3
     - ideal clocks
   * - repeaters allowed between the bank rows
     - ``6_detail_place``
     - 183.5
     - 0
     - ideal clocks
   * - the same
     - ``8_global_route``
     - -94.6
     - -3,662
     - clock trunks on any layer
   * - clock trunks on M5 to M7
     - ``8_global_route``
     - 26.8
     - 0
     - detailed route found no access to 1,378 pins
   * - bank pins on M5 alone, east column offset
     - ``8_global_route``
     - -282.7
     - -22,252
     - stopped before detailed routing

With the channels between the bank rows kept free of cells, the issue bus to a
north bank ran its last leg unbuffered (u_order's ``reissue_data`` to
``u_bank2``, -114 ps). Those channels are now soft blockages, which keep the
placer out and let repair put repeaters there. The column channels and side
margins stay free.

At global route the top's registers were clocked 640 ps after the edge, twice
their latency after the tree, because the trunks were routed on M2 and M3
across the die. The top's clock trunks now keep to M5 to M7.

The first detailed route stopped on 1,378 pins of the mirrored banks with no
access point. A mirrored pin lies on the top's track only when the column is
offset by twice the layer's track offset, 0.018 um on M3 and 0.024 um on M5,
which no single offset gives. The banks' vertical pins now use M5 alone, and
the east column stands 0.024 um east of the grid.

The last run, on those bank views, misses at global route:

.. code-block:: text

   u_order/reissue_data[59] (amo_order)          465.2  644.0 v
   _16036_/Y (AO332x1_ASAP7_75t_R)                62.8  931.5 v   issue mux at x = 187 um
   load_slew37546/Y (BUFx12f_ASAP7_75t_R)         36.9 1653.5 v   x = 443 um, south strip
   u_bank2/issue_data[59] (amo_bank)               4.2 1748.1 v
   slack (VIOLATED)                                     -282.7

The reissue data leaves the ordering partition at x = 259 um, runs west to the
issue multiplexer of ``u_request`` at x = 187 um and back east along the south
strip to x = 443 um, through 25 small buffers that repair put about every
20 um for slew, before it climbs over the south-east bank. The placement
estimate put the same path at 175.9 ps of slack, so the loss is the strip's
wires on the lower layers and the buffering of them.

.. list-table:: Last run
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - placement, worst setup (ideal clocks)
     - 175.9 ps
   * - after the tree, setup and hold
     - 60.5 ps and 15.0 ps
   * - core clock tree
     - latency 181 to 502 ps, with the partitions' clock pins
   * - global route, gcell edges short of tracks
     - 0
   * - cells, utilization
     - 29,446, 67.7%

Issue multiplexer
-----------------

Every issue bit reaches the four banks at pins that lie mirrored about the
die's middle (x = 260.1 um): 114 to 198 um in the west column and 322 to
406 um in the east column. A multiplexer anywhere between the columns' pins
spans the same width to them, and one under the ordering partition's reissue
pins (x = 254 to 308 um) adds nothing on the way in. Left free, the placer
drew the multiplexer west towards the request ports at x = 187 um, so the
reissue data ran west and then back east along the south strip.

``place_amo_slice.tcl`` now keeps the multiplexer in a region under the
reissue pins, 4 um wider on each side (``ISSUE_MUX_MARGIN``), from x = 250.0
to 312.2 um across the strip. The region holds the 675 cells that drive the
banks' issue pins, the 675 hold registers and the logic that loads them from
the reissue pins, the 96 select copies and the inverters behind the
registers, 2,892 cells in all. The placer keeps other cells out of a region,
so every cell that talks to the multiplexer must stand inside it. With the
multiplexer cells alone in a 48 um band, the hold registers stood east of it
and every bit crossed the band's edge twice, and global routing stopped:

.. code-block:: text

   [WARNING GRT-1285] 4300 nets must cross the edge of the area from (284.4, 0.0)
   to (308.4, 62.1) um, but at these settings the router counts 3351 tracks
   across it, so the route can't finish.

With the hold registers and select copies inside, the first global route
left 1,279 tracks over the adjusted capacity (444 before), and no gcell edge
short of tracks. The worst path at global route is now the leg to a north
bank, with 16.6 ps to spare:

.. code-block:: text

   u_order/reissue_data[410] (amo_order)          473.4  775.2 v
   _17140_/Y (AO332x1_ASAP7_75t_R)                 68.3 1024.6 v   issue multiplexer at x = 301 um
   rebuffer22266/Y (BUFx6f_ASAP7_75t_SL)           24.7 1365.0 v
   rebuffer23541/Y (BUFx2_ASAP7_75t_R)            152.8 1517.8 v   over u_bank1 to the row channel
   u_bank0/issue_data[410] (amo_bank)               0.5 1518.3 v
   slack (MET)                                            16.6

Repair still puts four ``BUFx2`` on the wire from the reissue pin to the
multiplexer, and the climb over a south bank to a north bank's pins has no
row for a repeater. Separate issue multiplexers for the west and the east
column in ``u_request``, each fed by its own select copies, would halve the
load of each issue net and let each column's multiplexer stand beside its
pins. That is an RTL change and was not made.

Clock tree
----------

With the multiplexer placed, the run met setup after repair at global route
only by -34.6 ps, and hold failed by 181 ps. The registers of the south strip
were clocked 684 to 778 ps after the edge, and those in the east of the
north band 531 to 537 ps, at the slow corner. The tree builder had put the
strip's branch buffers into the east row channel, since no rows lie over the
partitions, so the strip's clock ran from the north band down over the east
banks and back west along the strip. The strip was already up to 100 ps late
after the tree, and repair then moved a branch buffer 65 um further east.

``cts_amo_slice.tcl``, which ``cts.tcl`` sources when it exists, lays the
top's trunk before the tree is built. A ``BUFx16f`` at the clock port drives
one tap among the strip's 2,150 register clock pins, straight down over the
ordering partition on M7, and one tap among the north band's registers, which
also feeds the five partitions' clock pins (1,539 sinks). The tree builder
builds a tree below each tap. The early tap then gets a chain of delay cells,
sized from the step of the first one, and each partition is checked against
the top registers' mean arrival, with the latest clock path of its slow view
(``max_clock_tree_path``) as its insertion delay. A partition more than 20 ps
off gets its leaf buffer beside its clock pin, and delay cells while early.

.. list-table:: Clock after the tree, slow corner, midway between early and late
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Arrival (ps)
     - Off the top's mean (ps)
   * - strip registers, before and after nine delay cells
     - 356.1, 587.9
     -
   * - north band registers
     - 584.0
     -
   * - ``u_bank0`` to ``u_bank3``, pin plus insertion
     - 287.2 to 291.6, plus 296 to 302
     - -6.1 to +3.0
   * - ``u_order``, pin plus insertion
     - 288.5, plus 297.7
     - -0.1

Detailed route and GDS
----------------------

The route stage routed the top in detail in 16 minutes on eight threads and
left 73 violations, all where more nets than tracks meet: at the south banks'
issue pins (x = 176, 197 and 424 um, y = 40 um) and at the west edge of the
multiplexer's region (x = 250 um). The extracted top then met setup by
57.3 ps.

The repair of the routed design ran ``repair_design`` on the extracted wires,
which resized 838 cells and put 861 buffers on 799 nets for slew and length,
most of them at the edge of the multiplexer's region. The reroute left 1,073
violations there and setup at -48.2 ps (top 6). The top's repair now mends
setup and hold alone (``ECO_REPAIR_DESIGN`` is 0), which leaves the 15 slew
misses of the routed design (top 7).

The repair also failed at first on the 566 ports that partition pins drive
straight (``rsp_*`` from ``u_order`` and the partitions' scan outputs), since
it could not buffer wires that the flow keeps as drawn. Top 7 counted a
partition's pin as a port buffer, and sign-off then failed ``port_buffers`` on
exactly those ports. ``eco.tcl`` now frees such a wire and buffers the port
(top 8). That repair added 566 port buffers and 210 hold buffers, and its
detailed route fell from 6,380 to 185 violations and then rose again to 296
after 14 minutes, so it was stopped, and the layout of top 7 was kept.

.. list-table:: Top 7, slow corner for setup, worse corner for hold
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Note
   * - ``7_cts``
     - 33.4
     - 8.9
     - placement wires
   * - ``8_global_route``, before repair
     - -99.3
     - -8.1
     - 45 failing ends
   * - ``8_global_route``
     - 16.6
     - -12.5
     - 0 edges short of tracks
   * - ``10_eco``, before repair
     - 57.3
     - -19.7
     - extracted, 73 violations
   * - ``final``
     - 57.3
     - -19.6
     - 60 violations, 45,932 cells, 68.7%

The one end that misses hold is ``scan_out[11]``, which ``u_bank2``'s
``scan_out[3]`` drives straight, with a 0 ps output delay against the top's
mean arrival. The wire is kept as drawn, so no repair pads it.

.. list-table:: Clock arrival at the final layout, extracted, midway between early and late (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Slow
     - Fast
   * - top registers (3,684), mean and range
     - 564.4, 545.1 to 605.5
     - 308.0, 287.0 to 341.4
   * - farthest of the 24 registers behind a port buffer, off the mean
     - 18.5
     - 20.0
   * - ``u_bank0``, ``u_bank2`` clock pins
     - 275.8, 273.2
     - 151.5, 152.9
   * - ``u_bank1``, ``u_bank3`` clock pins
     - 338.5, 341.5
     - 208.7, 213.1
   * - ``u_order`` clock pin
     - 267.0
     - 143.6

The south banks' clock pins, which lie in the row channels, came out 47 to
50 ps later after routing than after the tree.

Sign-off
--------

``signoff run signoff/amo_slice.toml --only slack,electrical,clocks`` on the
layout of top 7 passed ``slack`` (36 of 36 items) and failed ``electrical``:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 529 s
           fail slew/func/SS: 36 pins over; worst u_order/scan_en 0.7753 ns (at most 0.1904),
                u_bank2/scan_en 0.7096 ns (at most 0.3036)
           fail port_buffers: 566 ports meet logic with no buffer or pad between
   PASS  slack        36 of 36 items passed, 530 s

The slew misses are the top's scan enable tree, whose ``BUFx4`` branches
drive the long wires to the partitions' ``scan_en`` pins and to the hold
registers in the multiplexer's region. A ``SCAN_BRANCH_BUFFER`` of ``BUFx8``
for the top, as the ordering partition has, needs a run from scan stitching
on. The port buffers are top 8's change. The run printed no line for
``clocks``, and a run of ``--only clocks`` alone was stopped unfinished after
19 minutes. The whole sign-off run was not started, since the bank's whole
run was still going.

The partitions' views changed while this run went on. The tree and the route
read the bank's views of 09:25 and the ordering partition's of 09:39. The
repair of the routed design, the final timing, the GDS and sign-off read the
bank's views of 10:26, whose slow clock insertion is 251 ps against 301 ps
before, and the ordering partition's of 10:15. Against these, the banks'
registers stand 41 to 44 ps ahead of the top's mean (north banks) and 21 to
25 ps behind it (south banks), and the ordering partition's 8 ps behind.

Port buffers, scan enable tree and the south band (top 9 and top 10)
--------------------------------------------------------------------

Top 9 took the sign-off findings of top 7 into the flow, on the rebuilt
partitions (bank 11, order as signed off):

* every port that a partition's pin met with no cell between (the 530
  ``rsp_*`` outputs of ``u_order`` and the partitions' 36 scan ports) gets a
  port buffer before global placement, and the wire to the partition's pin is
  left to repair (``place_amo_slice.tcl``);
* each partition's ``scan_en`` pin gets a ``BUFx12`` of its own, the branches
  are ``BUFx12``, and four trunk buffers below a ``BUFx16f`` root part the
  branches (``scan_stitch.tcl``, ``SCAN_ROOT_FANOUT``);
* hold repair keeps the port buffers (``hold_repair.tcl``), and the repair of
  the routed design mends the router's last markers through the tool's hook.

Top 9 met setup by 86.2 ps at placement, and by 13.5 ps with hold at 15.0 ps
after the tree, but read 49.0 ps short at global route. Two things stood out.
The ``rsp_*`` port buffers had been placed 18 to 26 um up the strip, beside
the west edge of the issue multiplexer's region, where about 700 issue nets
leave it westwards, and detailed routing left 785 violations there, most of
them ``more nets than tracks`` at x = 249 to 250 um. And the strip's clock
east of x = 280 um came 60 to 90 ps later at global route than after the
tree (mean 712 ps against 617 ps), where the router had dropped the spacing
rule of the strip's clock nets for congestion.

Top 10 keeps the south port buffers in a 4.32 um band along the south edge,
under their ports. With the same tree, its global route read -10.3 ps of
setup and +15.0 ps of hold, and the strip's clock stayed within 583 to
622 ps against 559 to 567 ps in the north band. A trial that let the top's
clock nets use M4 as well as M5 to M7 stopped at global route with 1,788
gcell edges short of tracks, so the clock keeps to M5 to M7.

Top 10 reached GDS with setup +89.5 ps and hold -2.2 ps at the fast corner
(one end) in the flow, after the repair of the routed design copied 11 of the
strip's clock leaves whose registers saw over 75 ps of clock slew. Detailed
routing and the tool's mending left 257 violations, 248 of them at x = 240 to
250 um and y = 10 to 40 um: just west of the multiplexer's region, where
about 700 issue nets leave it westwards and the request data comes in from
the ports. Six pins of the scan enable tree kept up to 381 ps of slew.

Its netlist also shorted each buffered output port to the wire before its
buffer: the flow had moved the port onto a new net and left the port's name
on the wire from ``u_order``, and the written netlist joined the two by
name. The whole sign-off run on top 10 failed ``structure`` (546 loops and
546 nets with fighting drivers) and ``equiv`` on those 526 ``rsp_*``
outputs. The flow now moves the partition's pin to the new net, and the
port keeps its net and name.

Two tries at the violations west of the region failed at global route:
two sites of padding on each of the region's cells (130 gcell edges short of
tracks, near x = 242 um, y = 19 um), and a lane of 8 um kept free of cells
west of the region's edge (5,010 edges short, near x = 230 um and over the
ordering partition). Both were taken out. So was a scan enable tree of 12
loads to a buffer (517 leaves), tried for the six slews above.

The first fix of the port names moved the partition's pin to the new net
instead of the port. That is the same circuit, with the nets made in
another order, and global routing then failed near the region's west edge
too (80 gcell edges short), with and without the scan enable change. The
fix now renames the two nets and keeps top 10's order, and global routing
gives top 10's figures again (-10.3 ps, +15.0 ps). The crowding at that
edge therefore lies within the router's reach by a narrow margin, and a
change of net order alone can tip it.

Top 11 is top 10 with the port names fixed, in the same net order. It gives
top 10's figures exactly:

.. list-table:: Top 11, flow figures, slow corner for setup, fast for hold (ps)
   :header-rows: 1
   :widths: 40 15 15 30

   * - Stage
     - WNS
     - Hold
     - Note
   * - ``6_detail_place``
     - 86.2
     -
     - ideal clocks
   * - ``7_cts``
     - 13.5
     - 15.0
     -
   * - ``8_global_route``
     - -10.3
     - 15.0
     - 0 gcell edges short; worst path ``u_request.hold_enable`` to the hold
       registers
   * - ``10_eco``, before repair
     - 84.7
     - 9.3
     - extracted, port budgets read again on the extracted wires
   * - ``final``
     - 89.5
     - -2.2
     - 257 router violations, 6 slew misses on the scan enable tree,
       48,786 cells

The hold miss is one scan path, ``u_request.pick_hold[14]`` to the scan input
of ``u_request.pick_skid[14]``, which the repair of the routed design met
before its last reroute.

A trial of the repair stage that, after its detailed route, destroyed the
wires of the 295 nets at the 282 markers left and routed them again (on
top 11's filled layout) ended with 1,588 markers, and the tool's mending then
left 1,540; it was not kept.

The GDS merge placed the mirrored banks one bank width west of their places,
since the reader took the relative paths of the partitions' abstracts from
the DEF's folder and made empty stand-ins for them; ``gds.py`` now gives it
full paths, and checks every block's place against the DEF.

Not checked
-----------

On top 7 (kept for the record):

* The top's tree was balanced against the bank views of 09:25; top 9 on are
  balanced against the views of the partitions in use.
* 60 router violations, 15 slew misses, and ``scan_out[11]`` 19.6 ps short
  of hold; top 9 on buffer that port and rebuild the scan enable tree.

On top 11:

* The long issue nets still have no layer range or non-default rule of their
  own; the leg to a north bank rests on the router's choice of layers.
* The 257 router violations west of the multiplexer's region were not
  mended. Two placement changes there failed at global route, and an RTL
  change (separate west and east issue multiplexers) would need a reason
  under the RTL freeze; this report is one.
* The congestion map and the timing report of ``6_detail_place`` were not
  redrawn for top 11; the floorplan check passed on it.
