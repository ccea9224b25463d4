Layout runs
===========

One row for each layout run that decided something, newest last. Setup
figures are at the slow corner and hold at the worse of the slow and the fast
corner, in ps, from the flow's own timing of the stage reached (extracted
wires from ``9_fill`` on). "Short edges" counts the gcell edges that global
routing left short of free tracks. Area is the cell area without fill, with
the utilization of the core. The inputs are the working tree on top of
``b52885d`` unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 8 8 8 8 7 13 23

   * - Run
     - Inputs
     - Stage
     - WNS
     - TNS
     - Hold
     - Short edges
     - DRC
     - Area (um2)
     - Note
   * - bank 1
     - SRAM clocks on a leaf net
     - ``7_cts``
     - -31.8
     - -31.8
     - -229.3
     -
     -
     -
     - memories clocked 280 ps late
   * - bank 2
     - own SRAM clock buffers
     - ``7_cts``
     - -34.1
     - -34.1
     - -32.9
     -
     -
     -
     - DC clock gate setup of 92 ps
   * - bank 3
     - DC clock gates barred, delay cells for hold
     - ``final``
     - 6.4
     - 0
     - 14.3
     - 0
     - 0
     - 3,380 (57.1%)
     - 17 slew misses on ``scan_en``
   * - bank 4
     - scan enable root and scan port buffers
     - ``final``
     - -11.5
     - -47.9
     - 14.0
     - 0
     - 0
     - 3,369 (57.0%)
     - early ``memory_address`` registers
   * - bank 5
     - early registers delayed
     - ``final``
     - 0.6
     - 0
     - 14.2
     - 0
     - 0
     - 3,387 (57.1%)
     - sign-off slack 3.7 and 14.1 ps, whole run fails gatesim (RTL)
   * - bank 6
     - vertical pins on M5 alone, bare ports buffered after routing
     - ``final``
     - -4.2
     - -18.8
     - 12.8
     - 0
     - 0
     - 3,429 (57.4%)
     - hold padding on the issue inputs
   * - bank 7
     - hold margin 10 ps
     - ``final``
     - 0.6
     - 0
     - 13.0
     - 0
     - 0
     - 3,403 (57.2%)
     - sign-off slack 9.4 and 11.8 ps, whole run fails equiv (gated SRAM clocks)
   * - bank 8
     - SRAM clocks from ungated leaves, buffer beside the leaf
     - ``final``
     - -0.0
     - -0.0
     - 12.4
     - 0
     - 0
     - 3,395 (57.2%)
     - sign-off setup -0.9 ps
   * - bank 9
     - setup margin 5 ps after routing
     - ``final``
     - 3.0
     - 0
     - 12.4
     - 0
     - 0
     - 3,395 (57.2%)
     - sign-off slack 1.9 and 11.9 ps, whole run fails clocks (port skew 77.6 ps)
   * - bank 10
     - non-default rule on every clock net above the leaves
     - ``final``
     - 3.6
     - 0
     - 11.7
     - 0
     - 0
     - 3,370 (57.0%)
     - sign-off slack 10.8 and 11.3 ps, port skew 33.9 ps, whole run passes
   * - order 1
     - as bank 4, outline 86.976 um
     - ``8_route``
     - 27.4
     - 0
     -
     - 24
     -
     -
     - stopped at global route
   * - order 2
     - every memory facing its own lane
     - ``8_route``
     - 12.1
     - 0
     -
     - 3
     -
     -
     - stopped at global route
   * - order 3
     - slot memory at the top of its row, adjustment 0.10
     - ``8_route``
     -
     -
     -
     - cut
     -
     -
     - 2,439 nets across 2,243 tracks
   * - order 4
     - outline 98.496 um
     - ``final``
     - 43.4
     - 0
     - 14.7
     - 0
     - 0
     - 1,859 (51.0%)
     - sign-off fails ``port_buffers`` (142 ports)
   * - order 5
     - bare ports buffered after routing
     - ``final``
     - 43.4
     - 0
     - 14.7
     - 0
     - 0
     - 1,918 (51.3%)
     - sign-off slack 63.9 and 14.4 ps, whole run fails gatesim (RTL)
   * - order 6
     - as bank 9
     - ``final``
     - 42.5
     - 0
     - 14.6
     - 0
     - 0
     - 1,910 (51.3%)
     - scan enable slew 332 ps at sign-off
   * - order 7
     - ``cad4eeb``, scan enable branches ``BUFx8``
     - ``final``
     - 44.9
     - 0
     - 14.2
     - 0
     - 0
     - 1,866 (51.0%)
     - sign-off slack 52.4 and 14.0 ps
   * - top 1
     - ``adc2b09``, repeaters between the bank rows
     - ``6_detail_place``
     - 183.5
     - 0
     -
     -
     -
     -
     - ideal clocks
   * - top 2
     - clock trunks on M5 to M7
     - ``8_route``
     - 26.8
     - 0
     - 10.8
     - 0
     -
     -
     - no access to 1,378 mirrored bank pins
   * - top 3
     - bank views of bank 7, east column offset
     - ``8_route``
     - -282.7
     - -22,252
     - -3.0
     - 0
     -
     - 3,759 (67.7%)
     - issue bus along the south strip
   * - top 4
     - issue multiplexer alone in a 48 um band under ``u_order``
     - ``8_route``
     - -76.8
     - -834
     - -32.1
     - cut
     -
     -
     - 4,300 nets across 3,351 tracks at the band's edge
   * - top 5
     - hold registers, their load logic and the select copies with it, under the reissue pins
     - ``8_route``
     - -34.6
     - -753
     - -181.3
     - 0
     -
     -
     - strip clocked up to 247 ps after the north band
   * - top 6
     - own clock trunk, taps and partitions evened out
     - ``final``
     - -48.2
     - -215
     - -20.6
     - 0
     - 1,071
     - 5,147 (68.7%)
     - repair of the routed top rebuffered 799 nets
   * - top 7
     - as top 6, repair of the routed top for setup and hold alone
     - ``final``
     - 57.3
     - 0
     - -19.6
     - 0
     - 60
     - 5,083 (68.7%)
     - sign-off slack passes, electrical fails on scan enable slew and 566 port buffers
   * - top 8
     - as top 7, ports that partition pins drive buffered
     - ``10_eco``
     -
     -
     -
     - 0
     - cut
     -
     - detailed route rose from 185 to 296 violations
   * - bank 11
     - port buffers held through hold repair, routes from -30 ps
     - ``final``
     - 4.4
     - 0
     - 8.5
     - 0
     - 0
     - 3,350
     - sign-off fails clocks: 169 ps clock slew at TT, a port register 77 ps late
   * - bank 12
     - clock nets on M4 to M6, copies of far clock leaves
     - ``final``
     - 6.5
     - 0
     - 12.9
     - 0
     - 0
     - 3,329 (57.2%)
     - SIGNOFF PASS, setup +14.4 ps, hold +9.0 ps
   * - order 8
     - the rebuilt flow (keys, held port buffers)
     - ``final``
     - 41.8
     - 0
     - 13.3
     - 0
     - 0
     - 1,880 (51.1%)
     - SIGNOFF PASS; DEF, GDS and views byte-identical through later flow changes
   * - top 9
     - partition ports buffered, scan enable tree of BUFx12 with trunks
     - ``8_global_route``
     - -49.0
     - -
     - 14.0
     - 0
     - 785
     - -
     - port buffers beside the multiplexer's west edge; taken to GDS with 347 violations
   * - top 10
     - south port buffers in a band at the south edge
     - ``final``
     - 89.5
     - 0
     - -2.2
     - 0
     - 257
     - 48,786 cells
     - 248 violations at the multiplexer's west edge; 6 scan enable slews
   * - top 11
     - top 10 with the buffered ports' nets renamed, same net order
     - ``final``
     - 89.5
     - 0
     - -2.2
     - 0
     - 257
     - 48,786 cells
     - whole sign-off run fails: routing, LVS, DRC, electrical, one hold path, IR drop
   * - split 1
     - split issue multiplexer, regions in the upper strip
     - ``8_global_route``
     - 2.2 after the tree
     - 0
     - -
     - 26
     - -
     - -
     - global route stopped (GRT-0232); split not kept (Issue multiplexer split and request pins)
   * - split 2
     - split issue multiplexer, full-height regions
     - ``8_global_route``
     - 67.4 after the tree
     - 0
     - -
     - 7,016
     - -
     - -
     - global route stopped (GRT-0116)
   * - split 3
     - split issue multiplexer, no regions
     - ``8_global_route``
     - 32.8 after the tree
     - 0
     - -
     - 172
     - -
     - -
     - stopped after 19 rounds, worse than top 11 at the same round
   * - top 12
     - request pins east of the reissue pins
     - ``8_route``
     - 10.1
     - 0
     - 15.0
     - 0
     - 62
     - -
     - first pass 9 short edges, none after rerouting; faults at the south banks' issue pins
   * - top 13
     - M6 kept from under the south banks' issue pins
     - ``final``
     - 51.0
     - 0
     - 8.6
     - 0
     - 22
     - -
     - faults beside the pins' span at the north branches' via stacks
   * - top 14
     - M6 kept from under the whole south edge of the south banks
     - ``final``
     - 4.8
     - 0
     - 12.9
     - 0
     - 0
     - 5,475 (69.0%), 50,490 cells
     - first pass 1 short edge, none after rerouting; routes clean
   * - top 15
     - new power grid (M8 and M9 2 um every 6 um, spines, 21-cut joins)
     - ``8_global_route``
     - -
     - -
     - -
     - 62
     - -
     - -
     - east edge of the multiplexer region
   * - top 16
     - request pins under the multiplexer, input buffer in its region
     - ``8_global_route``
     - -
     - -
     - -
     - 17,795
     - -
     - -
     - upright wires under the ordering partition
   * - top 17
     - input buffer in a region under the multiplexer
     - ``8_global_route``
     - -
     - -
     - -
     - 17,931
     - -
     - -
     - 
   * - top 18
     - region 6 um wider each side, request pins 14 um further east
     - ``8_global_route``
     - -
     - -
     - -
     - 71
     - -
     - -
     - 
   * - top 19
     - request pins 34 um further east
     - ``8_global_route``
     - -
     - -
     - -
     - 221
     - -
     - -
     - 
   * - top 20
     - top 15 with 6-cut joins in the top's own grid
     - ``8_route``
     - 26.9 at global route
     - 0
     - -
     - 0
     - 0
     - -
     - routes clean
   * - top 21
     - top 15 with the old M8 and M9 mesh
     - ``8_route``
     - -47.7 at global route
     - -
     - -
     - 0
     - 0
     - -
     - routes clean
   * - top 22
     - top 20, constraints read again in the route stage
     - ``8_global_route``
     - -416.6
     - -
     - -
     - 0
     - -
     - -
     - stopped before detailed routing
   * - top 23
     - top 20 with the new clock and scan trees
     - ``8_global_route``
     - -
     - -
     - -
     - 63
     - -
     - -
     - 
   * - top 24
     - and half the request pins west
     - ``8_global_route``
     - -
     - -
     - -
     - 60
     - -
     - -
     - 
   * - top 25
     - and layer adjustment 0.20
     - ``8_global_route``
     - -
     - -
     - -
     - 59
     - -
     - -
     - 
   * - top 26
     - top 24 with the old scan enable tree
     - ``8_global_route``
     - -
     - -
     - -
     - 57
     - -
     - -
     - 
   * - top 27
     - top 20 with the new scan enable tree and the repair's balance
     - ``8_global_route``
     - -
     - -
     - -
     - 61
     - -
     - -
     - 
   * - top 28
     - top 20 with the repair's clock balance
     - ``final``
     - 4.7
     - 0
     - 5.0
     - 0
     - 0
     - 5,420 (68.9%), 49,854 cells
     - whole sign-off run (Top sign-off, in this folder)
   * - top s22
     - top 28's placement; leaves parted at their widest gap over 40 um; the
       climb of a late partition's pin driver
     - ``final``
     - -21.4
     - -
     - 4.4
     - 0
     - 0
     - -
     - two scan enable branches of 482 and 505 um (Scan enable slews and
       clock balance, in this folder)
   * - top s25
     - s22 with branches parted at their widest gap over 100 um
     - ``8_global_route``
     - -
     - -
     - -
     - failed
     - -
     - -
     -
   * - top s28
     - top 28's placement; a far load joins the nearest leaf (11 loads)
     - ``8_global_route``
     - -
     - -
     - -
     - failed
     - -
     - -
     -
   * - top s30
     - top 28's filled layout repaired by the committed flow (``56c7d73``):
       far leaves get a copy of their buffer, pin drivers beside the pins,
       surplus hold buffers out, a second clock round
     - ``final``
     - 17.5
     - 0
     - 13.7
     - 0
     - 0
     - 5,164 (68.7%), 46,798 cells
     - the same layout as top 29
   * - top s31 to s36
     - s30 with the partitions' budgets in the repair
     - ``final``
     - 5.8
     - 0
     - 13.7
     - 0
     - 0
     - -
     - budgets nearer, but the copied leaf's net routed round a detour
       (1,453 um); not kept
   * - top s32
     - the budgets read ahead of the route stage's setup repair
     - ``8_global_route``
     - -
     - -
     - -
     - overflow
     - -
     - -
     - the repair took out 9,846 buffers
   * - top 29
     - ``make signoff`` in a fresh clone of ``b219873``
     - ``final``
     - 17.5
     - 0
     - 13.7
     - 0
     - 0
     - 5,164 (68.7%), 46,798 cells
     - SIGNOFF PASS at all three levels (Sign-off of layout top 29, in this
       folder)
   * - top b1 to b13
     - the partitions' budgets in the top's layout flow, scan ports over the
       partitions' scan pins (Partition budgets at the routed top: layout
       top 30, in this folder)
     - ``final`` or stopped
     - -
     - -
     - -
     - overflow in three
     - -
     - -
     - read from the tree on, the budgets failed global route; read in the
       repair of the routed top they were kept, with slew misses until b14
   * - top 30
     - ``b5e1878``; ``make signoff`` in a fresh clone
     - ``final``
     - 0.9
     - 0
     - 5.8
     - 0
     - 0
     - 4,832 (68.5%), 43,288 cells by sign-off's count
     - every partition budget kept at every place; figures with the
       budgets read, which ask 10 ps beyond each
   * - top e1
     - top 30's tree stage routed globally with and without the repairs'
       crosstalk buffering (Area, power and routing room of the top:
       layout top 31, in this folder)
     - ``8_global_route``
     - -487.1 and +9.6
     - -
     - -
     - 0
     - -
     - -
     - 21,646 buffers with it, 21 without
   * - top c1 to c7
     - crosstalk buffering off, the tree balanced by the partitions' routed
       insertion, budgets from placement on, then global route without
       timing, spare cells, other straps, budgets later, a wider or blocked
       multiplexer region, a taller die
     - ``8_global_route``
     - -
     - -
     - -
     - 54 to 302
     - -
     - -
     - short edges all in the strip east of the issue multiplexer; the
       taller die (c7) routed globally but left 110 M6 shorts
   * - top c8 to c15
     - the strip 5.952 um taller and the band shorter, straps moved with the
       partitions; then hold repair variants, estimates from extraction rules
     - ``final``
     - +53.3 to +107.1
     - 0
     - +8.4 to +15.3
     - 0
     - 0 or 122 to 127
     - -
     - hold repair of missed ends only took the delay cells from 4,193 to
       882 with none surplus; c14 left 122 shorts at strap ends
   * - top c16
     - ``114bd81``; ``make signoff`` in a fresh clone
     - ``final``
     - 95.7
     - 0
     - 8.8
     - 0
     - 0
     - 3,124 (67.2%), 24,107 logic cells and 240 spares
     - each partition's M7 straps on the core grid's places; none of 1,241
       delay cells surplus in the routed repair; sign-off hold +2.8 ps at FF
   * - top 31 (c17)
     - ``bd82c71``; ``make signoff`` in a fresh clone
     - ``final``
     - 95.7
     - 0
     - 13.7
     - 0
     - 0
     - 3,141 (67.2%), 24,389 logic cells and 240 spares
     - 15 ps of hold kept in the routed repair; sign-off hold +11.7 ps at FF
   * - rev2 e1
     - ``8e85ecb``, the ECO of revision 2 on top 31's spares
     - ``final``
     - 96.7
     - 0
     - -
     - -
     - 0
     - as top 31, 16 spares in use
     - 41 nets rewired on M1 to M5; flat hold at SS +3.6 ps against +4.2 ps,
       a new wire's coupling to a clock trunk of the north band
   * - rev2 (release 1.3)
     - ``ef18d34``; ``make signoff`` in a fresh clone
     - ``final``
     - 96.6
     - 0
     - 13.7
     - -
     - 0
     - as top 31, 17 spares in use
     - group 9's last buffer on ``ring_in[3]``; 43 nets rewired on M1 to M5;
       flat hold at SS +7.1 ps
   * - order 9
     - ``74c1542``, clock gates in the ordering partition
     - ``final``
     - 55.4
     - 0
     - 13.9
     - 0
     - 0
     - 1,697.6 (50.8%)
     - 4 gates; 5,230 cells synthesized against 7,143
   * - top g1
     - clock gates at the top, no tree below them
     - ``8_route``
     - -1101.6
     - -742,051.8
     - -1757.4
     - 0
     - -
     - -
     - hold repair stopped at 9,103 buffers (RSZ-0060)
   * - top g2
     - one tap for all 14 gates
     - ``final``
     - 26.8
     - 0
     - 14.5
     - 0
     - 0
     - -
     - registers behind gates at 692 ps at the tree stage
   * - top g3
     - a gate tap each for the strip and the north band
     - ``final``
     - 94.1
     - 0
     - 15.1
     - 0
     - 0
     - -
     - sign-off port skew 66.3 ps at ``u_request.hold[220]``
   * - top g5
     - gates of each tap evened out, the target the latest member
     - ``final``
     - 64.5
     - 0
     - 15.2
     - 0
     - 0
     - -
     - levels at 739 ps; revision 2 +28.4 ps
   * - top 32
     - ``4ebb18c``; ``make signoff`` in a fresh clone
     - ``final``
     - 82.7
     - 0
     - 14.8
     - 0
     - 0
     - 2,960.3 (67.1%), 22,129 logic cells and 240 spares
     - gates evened out to a fixed target; levels at 633 ps
   * - top 32 rev2
     - ``4ebb18c``; ``make signoff`` in a fresh clone
     - ``final``
     - 53.2
     - 0
     - 15.1
     - 0
     - 0
     - 22,089 logic cells and 240 spares
     - revision 2 from its own netlist; levels at 589 ps
