Issue multiplexer split and request pins
========================================

The top (layout top 11) ended detailed routing with 301 rule violations, 241 of
them at x = 238 to 252 um, the west edge of the issue multiplexer's region in
the south strip. Counting the routed wires across vertical cuts through the
strip (y = 1.08 to 40.1 um) showed the cause: 1,848 nets crossed x = 245 um,
because the issue bus to the west column (675 bits, in a branch for each bank)
left the region westwards while the input buffer's payload (669 bits) came in
from the request pins west of the middle. The runs below tried the two cures
that the plan weighs (plan, section Request pins after the freeze) and then
the pin access at the south banks' edge. Each ran the committed flow from the
floorplan with the trial's changes, on four threads and eight for routing.

Split multiplexer
-----------------

The split RTL (a west and an east multiplexer, each with its own hold register
and select copies) passed the testbench, the sign-off function checks
(coverage 99.5% of lines and 99.2% of branches, 30 of 30 mutants caught) and
equivalence of its synthesized netlist, which has 14,864 cells and 4,424
flip-flops against 12,125 and 3,747. It was then placed three ways:

* split 1: each multiplexer, its hold register and select copies in a region
  under its south bank's issue pins, in the upper 18 um of the strip;
* split 2: the same regions over the strip's full height;
* split 3: no regions.

Every one routed globally worse than top 11. In split 1 the congestion report
put most overflow at x = 140 to 360 um, y = 0 to 20 um, where the two payloads
ran under the regions among 14,000 repeaters that timing-driven placement had
added to the longer nets. Split 3 was stopped after 19 of the router's extra
rounds, at 1,000 overflowing tracks against 740 for top 11 at the same round.
The RTL was therefore left as frozen.

Request pins east of the reissue pins
-------------------------------------

With the request pins moved to x = 314 to 494 um (top 12), the input buffer
stands east of the multiplexer, and the west edge carries only the two west
branches. Global routing left 9 gcell edges short after its first pass and
none after its rerouting rounds, and the first detailed routing left 62
faults, all on M6, V5 and V6 at y = 40.0 um, right under the south banks'
issue pins::

    Lef58EolKeepOut M6 26, Lef58SpacingEndOfLine M6 11, Cut Spacing V6 10,
    Metal Spacing M6 10, Cut Spacing V5 3, Short M6 2

The pins are on M5 at a 0.144 um pitch, and wires came down M7 and stepped
through M6 onto them. Top 13 kept M6 out of a 1 um band under the pins' span,
and 22 faults stayed at four places beside the span (x = 100.5, 111.1, 413.3
and 424.1 um), at the via stacks of the branches that leave the strip up to
the north banks on M7. Top 14 keeps M6 out from under the whole south edge of
both south banks; its detailed routing and the repair stage ended with no
fault.

.. list-table:: Routed wires across vertical cuts through the south strip
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Cut
     - Top 11
     - Top 14
     - M4 in top 14
     - M6 in top 14
   * - x = 230 um
     - 1,438
     - 799
     - 319
     - 214
   * - x = 245 um
     - 1,848
     - 1,158
     - 487
     - 318
   * - x = 252 um
     - 1,871
     - 1,520
     - 617
     - 388
   * - x = 280 um
     - 1,161
     - 1,155
     - 499
     - 367
   * - x = 315 um
     - not counted
     - 1,537
     - 559
     - 384

.. list-table:: Figures at the slow corner (setup) and the fast corner (hold), in ps
   :header-rows: 1
   :widths: 16 30 18 12 12 12

   * - Run
     - Change
     - Global route: first pass, overflowing tracks and short edges
     - Setup
     - Hold
     - Router faults
   * - top 11
     - none (before)
     - 455 and 26 after 50 rounds
     - 82.1 at sign-off
     - -2.5 at sign-off
     - 301 at sign-off
   * - split 1
     - split RTL, regions in the upper strip
     - 2,343 and 26 after 33 rounds, then stopped with GRT-0232
     - 2.2 after the tree
     -
     - not routed
   * - split 2
     - split RTL, full-height regions
     - 52,577 and 7,016 after 20 rounds, then GRT-0116
     - 67.4 after the tree
     -
     - not routed
   * - split 3
     - split RTL, no regions
     - 1,000 and 172 after 19 rounds, stopped
     - 32.8 after the tree
     -
     - not routed
   * - top 12
     - request pins east
     - 403 and 9 after 50 rounds, none after rerouting
     - 10.1 at global route
     - 15.0 at global route
     - 62 after detailed routing
   * - top 13
     - and M6 kept from under the pins' span
     - 413 and 28, none after rerouting
     - 51.0 final
     - 8.6 final
     - 22 after repair
   * - top 14
     - and M6 kept from under the whole south edge of the south banks
     - 339 and 1, none after rerouting
     - 4.8 final
     - 12.9 final
     - 0

The first pass of global routing in top 14 still ends with one gcell edge
short, so its headroom is thin.

New power grid and the east edge
--------------------------------

With the new power grid (plan, section Power) on top of top 14, global
routing failed (top 15): 62 gcell edges stayed short, at x = 300 to 330 um
over the strip's whole height, the multiplexer region's east edge, where the
input buffer's payload now comes in and the branch to the south-east bank
leaves. Four tries followed:

* top 16 placed the request pins under the multiplexer (x = 254 to 320 um)
  and the input buffer in its region, and top 17 put the input buffer in a
  region of its own under the multiplexer. Both overflowed badly (17,795 and
  17,931 short edges), because the request wires, the reissue wires and the
  response drops then all run upright under the ordering partition.
* top 18 widened the multiplexer region by 6 um on each side and moved the
  request pins 14 um further east, and top 19 moved them 34 um further east.
  Both failed (71 and 221 short edges).
* top 20 took the new grid but gave the top's own M6 to M7 joins their old
  cut pitch, and top 21 took the new joins with the old M8 and M9 mesh. Both
  routed globally and in detail with no fault.

The joins over the partitions keep their 21 cuts, since they carry the
partitions' current, and the joins of the top's own grid keep 6. The two
single changes passing and their sum failing also show how little headroom
the east edge has.

Clock and scan trees on the new floorplan
-----------------------------------------

Three changes to the top's trees had been worked out on layout top 11's
floorplan, where, with the whole flow, flat timing gave every level's mean
clock arrival within -3.1 to +8.9 ps of the slice's, port registers within
-20.9 to +28.3 ps, no scan enable slew miss, and hold +12.7 ps at FF:

* a scan enable tree built apart over the strip, the channels and the band,
  every net within the reach of its driver at 160 ps of slew;
* clock buffers of the multiplexer region's registers moved into it, and
  the partitions balanced at the tree to the slice's mean;
* the levels' mean arrivals evened out again in the repair of the routed
  top, on the extracted wires, from each partition's own routed insertion.

On the floorplan with the request pins east of the reissue pins, the first
two made global routing fail in every try:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Change on top of top 20
     - Global route
   * - top 22
     - the constraints read again after the wires' estimate in the route stage
     - routed, but setup -416.6 ps after the repairs, stopped
   * - top 23
     - all three tree changes
     - 63 edges short at the multiplexer's east edge
   * - top 24
     - and half the request pins west of the responses
     - 60 edges short, at the south banks' north edges
   * - top 25
     - and the global route's layer adjustment at 0.20
     - 59 edges short
   * - top 26
     - top 24 with the old scan enable tree
     - 57 edges short
   * - top 27
     - the new scan enable tree and the repair's balance
     - 61 edges short
   * - top 28
     - the repair's balance alone
     - routed clean, 0 router faults after the repair

Top 28 is the layout signed off below. Its repair read the partitions'
extracted means 102 ps apart (``u_bank2`` -52.0 ps and ``u_bank3`` +50.3 ps
from the slice's mean) and delayed the early ones, after which the top's own
registers stood 29.1 ps early. The scan enable tree and the strip's clock
leaves are those of top 11.

.. list-table:: Top 28, the flow's own figures
   :header-rows: 1
   :widths: 50 50

   * - Setup at SS, hold at FF
     - +4.7 ps, +5.0 ps
   * - Slew misses
     - 4
   * - Router faults
     - 0
   * - Cells (without fill) and utilization
     - 49,854, 68.9%
   * - Nets across x = 245, 252 and 315 um in the strip
     - 1,116, 1,445 and 1,568

Added cells
-----------

``scripts/cell_breakdown.py`` counts the placed cells of top 28 by the step
that added them, and the repeaters by the net that they serve (the driver's
name, or the load's where the driver is unnamed logic)::

    synthesized             12,135
    slew and length repair  16,185   to the banks' issue pins 6,023,
                                     the ring 4,978, from u_order 919
    timing repair            9,022   to the banks' issue pins 4,448,
                                     the ring 2,734
    hold buffer              7,476   reissue payload from u_order to the
                                     hold register 4,305, ring_out 931
    port buffer              1,452
    scan                       292
    clock tree                 235

The ring's repeaters serve its three legs of about 173 um each, and the
issue bus's serve the legs of up to 400 um to the four banks. The hold
buffers on the reissue payload stand between the ordering partition's
reissue register and the hold register in the strip. They make up for the
partition's clock arriving after the strip's, which the repair's balance
brought about (``u_order`` +5.6 ps and the top's own registers -29.1 ps
after it). None of these was taken out in this session. Top 12 to 14 are the flow's own timing, not
sign-off's. None of these trials carried the later changes to the power grid,
the clock tree and the scan enable tree.
