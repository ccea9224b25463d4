Area, power and routing room of the top: layout top 31
=======================================================

Layout top 30 signed off at every level, but its top placed 43,288 cells
against 12,120 synthesized, spent 27.3 mW of its own, and its stages undid
one another: the repair of the routed top found 5,103 of its 7,502 delay
cells surplus and took out 722 buffers at late partition pins. This record
covers the trials that led to layout top 31. Each is a run of the top's
flow from its floorplan or from a saved stage, with the partitions unchanged
(bank 12 and order 8) and the RTL of ``cad4eeb``. Figures are the flow's
own unless they name sign-off's. The net groups of both layouts are in
``amo_slice_net_groups_top30.rst`` and ``amo_slice_net_groups_top31.rst``
in this folder, made by ``scripts/net_groups.py``.

Causes
------

Buffers against crosstalk
  The layout tool's repairs buffer every net into or over a hardened block
  for sharper edges, a cure against crosstalk that no limit of the project
  asks for. Global routing's repair of top 30's tree stage put in 21,646
  buffers in 19,140 nets and took setup from +9.6 ps to -487.1 ps; with the
  cure off it put in 21 (trial e1). The later setup repair took 8,978 of
  them out again, and 16,185 stayed in the routed top 30.

Slew read by the flow
  The flow's timing read a third of sign-off's slew at the far pins of the
  scan enable tree on the same parasitics. Both timers read alike on every
  net that switches (within 0.3 ps at up to 460 ps); the difference is the
  case analysis of ``scan_en``, which the functional constraints hold at 0.
  On a net held constant the layout tool gives the driver's output no slew,
  and sign-off's timer does (460.6 ps against 401.8 ps at the far pin of
  ``scan_en_branch_8_net`` on top 30's ``9_fill``, 360.4 ps against
  207.9 ps on ``scan_en_leaf_154_net``). With the case analysis lifted in
  the flow's timing, the two read within 0.3 ps on these nets too. Neither
  extraction nor delay calculation differ: the flow's extraction already
  takes sign-off's via resistances, and its R and C lie within 2% and
  -8 to +12% of sign-off's.

Clocks between the tree and the routed layout
  The tree stage balanced each partition by the latest clock path of its
  slow view (237 to 242 ps for a bank, 306 ps for the ordering partition),
  and the repair of the routed top by the mean insertion of its registers on
  its routed layout (201.3 and 288.4 ps). The banks' registers were
  therefore 36 ps early against what the tree stage aimed at, the hold
  repairs before routing worked against those clocks, and the routed
  balance moved them by up to 90 ps.

Hold padding
  Hold repair after global routing met 938 failing ends (worst -33.8 ps)
  with 3,761 delay cells, four an end, because it also pads ends that meet
  the margin narrowly. On the extracted wires 1,763 of them kept 40 ps of
  hold without them. A path from ``u_order``'s reissue pins to
  ``u_request.hold[224]`` held three delay cells and 87.5 ps of hold slack
  at placement, global route and extraction alike (trial c11).

Routing room in the strip
  East of the issue multiplexer (x = 312 um) the south strip carries the
  request payload westwards to the multiplexer and the issue bus eastwards
  to the east banks. The global routes of trial c4 cross x = 318 um in the
  strip with 1,460 nets: 621 from the request logic to the multiplexer and
  about 500 repeater chains of the issue bus. Both payloads must cross
  there, whichever side of the cut the multiplexer stands on, and the 38 um
  of the strip's rows did not hold them once the layout changed.

Strap ends at the banks' edges
  The branches of the issue bus to the north banks climb over the south
  banks on M7. The partitions' M7 straps came from one grid for each
  partition master, placed from the instance's edge, so they stood 2.152 um
  (west) or other distances off the core grid's straps, which start at the
  banks' north edge. A wire that ran between the partition's straps met the
  end of a core strap at y = 135.43 um, and on one layout of three
  (trial c14) detailed routing left 122 shorts there and at the M6
  keep-out under the south banks.

Trials
------

.. list-table:: Trials from top 30's flow; figures in ps
   :header-rows: 1
   :widths: 7 45 48

   * - Trial
     - Change
     - Result
   * - e1
     - top 30's tree stage, global route and slew repair, with and without
       the crosstalk cure
     - 21,646 buffers and setup -487.1 with it, 21 buffers and +9.6 without
   * - c1
     - crosstalk cure off; tree stage balances the partitions by their routed
       mean insertion; no hold repair in the tree stage; budgets read from
       the placement repair on
     - levels within 6.1 ps after the tree (was 17.1); 23,783 cells after
       the tree (28,711); global route left 101 edges short of tracks, all
       in the strip at x = 300 to 340 um
   * - g1 to g4
     - c1's tree stage routed again with other layer adjustments (M6 and M7
       at 0.1), 120 rounds, and without timing
     - 54 to 86 edges short with timing; none without, once
   * - c2
     - c1, global route without timing, spare cells, ``scan_en`` freed in
       the flow's timing
     - 75 edges short
   * - c3
     - c2, the top's M6 straps at 10.8 um
     - 229 edges short
   * - c4
     - c2, budgets read only after global route
     - 100 edges short: the budgets do not cause it
   * - c5
     - c2, issue multiplexer region 8 um wider each side
     - 104 edges short
   * - c6
     - c2, soft placement blockage 24 um east of the multiplexer region
     - 302 edges short
   * - c7
     - c2, south strip 46.08 um, die taller
     - global route clean; detailed route left 110 M6 shorts at the south
       banks' edges, where the M6 straps now met them
   * - c8
     - c2, south strip 46.08 um and north band 24.192 um, outline unchanged,
       M6 and M8 straps moved with the partitions
     - global route clean (114 edges over their adjusted capacity, all with
       free tracks), detailed route clean, final setup +82.2, hold +12.4 at
       FF; sign-off: 15 pins over 320 ps at the ring, driven by the routed
       repair's delay cells
   * - c9
     - c8 with global route by slack
     - clean, 420 edges over their adjusted capacity, setup 5 ps less
   * - c10
     - c8, hold repaired only on the extracted wires
     - 3,567 delay cells put into the routed top, 127 violations left by
       detailed routing at the banks' issue pins
   * - c11
     - c8, estimates from the kit's extraction rules in every stage
     - setup +53.3, 1,500 cells more; 1,763 of 3,806 delay cells surplus
   * - c12
     - c8, slew repair after the routed hold repair
     - no slew miss in the flow; sign-off: one pin at 325.5 ps, setup
       +96.3, hold +12.8 at FF, top's power 19.57 mW, IR 0.93%; 2,499 of
       4,193 delay cells surplus
   * - c13
     - c11, hold repair of missed ends only
     - 837 delay cells (3,761), none surplus on the extracted wires
   * - c14
     - c12, hold repair of missed ends only, 8 ps of hold kept in the
       routed repair, 5% of the slew limit kept in its slew repair
     - 122 detailed routing violations left at the south banks' edges
       (shorts with the core grid's M7 VSS strap ends and the M6 keep-out)
   * - c15
     - c14 with the hold padding of c12
     - clean; 2,499 of 4,193 delay cells surplus
   * - c16
     - c14, each partition's M7 straps on the core grid's places
     - clean; setup +95.7, hold +8.8 at FF, none of 1,241 delay cells
       surplus, 24,107 logic cells. Its recorded sign-off in a fresh clone
       of ``114bd81`` passed at every level, with setup +93.0 and hold
       +2.8 ps at FF on the ring and request ports, and the top's scan shift
       check stopped for want of a model of the spare flip-flops
   * - c17
     - c16, 15 ps of hold kept in the routed repair (8 before), and the
       spare flip-flops' model in the scan shift check
     - clean; 342 delay cells more in the routed repair, sign-off hold
       +11.7 ps at FF; adopted as layout top 31

Before and after
----------------

.. list-table:: Layout top 30 and top 31, each from its recorded ``make signoff`` in a fresh clone
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Top 30 (``b5e1878``)
     - Top 31 (``bd82c71``)
   * - the top's placed cells (sign-off's count)
     - 43,288
     - 24,629, 240 of them spare cells
   * - the top's own power, TT, sustained workload
     - 27.3 mW
     - 19.6 mW
   * - delay cells surplus in the routed repair
     - 5,103 of 7,502
     - none of 1,241
   * - global route
     - no edge short of tracks
     - no edge short of tracks, budgets read from placement on
   * - setup at SS (top, partitions' views)
     - +98.4 ps
     - +93.0 ps
   * - hold at FF (top)
     - +5.8 ps
     - +11.7 ps
   * - flat hold at SS and FF
     - +12.4 and +5.8 ps
     - +4.2 and +5.9 ps
   * - clock slew at TT
     - 56.4 ps
     - 49.6 ps
   * - IR drop, VDD and VSS
     - 0.77% and 1.08%
     - 0.77% and 0.91%
   * - budgets' least margin
     - 15.0 ps
     - 73.6 ps
   * - levels against the slice's mean (flat, SS)
     - 11.3 ps
     - 9.7 ps
   * - wire, on M4, on M7
     - 987, 305, 162 mm
     - 887, 240, 149 mm
   * - SLVT share of the top's cells
     - 24.1%
     - 11.0%

Fixes
-----

The crosstalk cure is off at the top (``CROSSTALK_REPAIR``), through a hook
of the tool. The flow's timing lifts the case analysis of ``scan_en``
(``TIMING_FREE_PORTS``), so its slew repair sees what sign-off sees. The
tree stage balances the partitions with the routed repair's own measure
(``flow/partition_clocks.tcl``), hold is repaired once after global routing
on the ends that miss alone, and the partitions' budgets are read from the
placement repair on. The strip took 5.952 um from the north band, the M6 and
M8 straps keep their places against the partitions, and each partition's M7
straps continue the core grid's. The routed repair mends slew after its hold
repair with 5% of the limit in hand. Spare cell groups stand along the strip,
the band and the row channels.

What was not done
-----------------

* The issue bus keeps 4,399 timing repair buffers on layout top 31, against
  673 that the slew model of ``amo_slice_net_groups_top31.rst`` asks for.
  They carry the bus to the banks within their budgets; the buses' layers
  were not planned by net group.
* The second leg of the ring holds two timing repair buffers a bit
  (1,152), where a leg on M6 needs none by the model. They were not traced.
* The geometric parting of the scan enable tree's far leaves was kept,
  although its slew is now repaired as sign-off reads it.
* Setup at SS on the top came to +93.0 ps, against +98.4 ps on top 30.
  The worst path is the one-cycle maximum delay from ``hresetn`` to the
  first stage of its synchronizer, whose input delay counts from the mean
  clock arrival of the ``hclk`` registers, 120.3 ps at SS against
  118.1 ps on top 30, and its three cells from the port take about 3 ps
  more. No fix was tried, so the figure stays below release 1.1's.
* Flat hold at SS came to +4.2 ps, against +12.4 ps on top 30, on the
  ring's input ports into stage 1. In flat timing their input delays count
  from the whole slice's mean arrival, which the top's own repair does not
  time. Keeping 15 ps of hold instead of 8 ps in the routed repair (c17)
  raised it from +2.8 ps; no further attempt was made.
* ``make check-stage-amo_slice``, which no sign-off step runs, reports
  ``core_rst_n`` without an input delay and its synchronizer's first stage
  as unconstrained, since that asynchronous reset is bounded by a maximum
  delay alone. The spare flip-flops, clocked by a tie cell, are left out of
  its constraint gaps.
