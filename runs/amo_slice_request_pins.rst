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
short, so its headroom is thin. Top 12 to 14 are the flow's own timing, not
sign-off's. None of these trials carried the later changes to the power grid,
the clock tree and the scan enable tree.
